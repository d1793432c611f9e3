First whole sign-off run
========================

The first whole sign-off run on the project's own build (run 9) passed every check but two.

LVS found the GDS unlike the database::

    fail gds/cells: 8 cells differ between the GDS and the database: g_stage[0].u_stage.u_history.u_macro
    (sky130_sram_1kbyte_1rw1r_32x256_8) is not at (2184.77, 1485.65) in the GDS, ...
    only the GDS has a sky130_sram_1kbyte_1rw1r_32x256_8 at (1106.99, 1088.15) and 3 more

Every mirrored macro (the upper row, MX) stood 397.5 um (416.5 um for the table) below its place. The GDS script named the SRAM LEF copies by a path relative to the project, and KLayout counts such paths from the DEF's folder, so it found no LEF and placed the mirrored macros without their size. The earlier runs in a separate build folder had absolute paths and passed. The script now passes absolute paths and stops when a LEF is missing; run 10 passed LVS (11 of 11 items).

The RTL comparison found 32 registers whose next state differs from the RTL::

    fail registers: 32 of 7034 registers' next states differ from the RTL: u_rotator.rotated[0], ...

These are the I parts of both samples of the rotator's sum register. Synthesis narrowed the rotation sums to the range that two 16-bit operands can give, so the netlist differs from the RTL only for product register values that no input produces. Listed as moved registers, they rest on the check's random runs, which never bring the link to RUNNING, so the check stops with an error instead. Synthesis restricted to provable rewrites (run in a scratch build) gave the same 32 registers. The item stays open in signoff/pending; the project's equivalence run proves the placed netlist equal to the RTL at every output.
