ID revision, a metal-only change
================================

Release 1.4 of block ``iqi`` is release 1.3's final layout with the ID register's revision field set
to 8 (ID ``0x49510183``). The change is made on release 1.3's spares in metal and via layers alone:
every cell of release 1.3, filler included, keeps its master, place and orientation. The locked RTL in
``rtl/``, release 1.2's patches and the flow stay as they are. Make applies ``rtl.patch`` and
``tb.patch`` to a copy of the 1.2 patched copy in ``build/eco/id_revision/source``. The logic of the
change is given in the Carvel-IQI specification, section Metal-only change of release 1.4.

=====================  ===========================================================================
file                   content
=====================  ===========================================================================
``rtl.patch``          the revision field in the register block
``tb.patch``           the bench's ID value, and ID reads as a core reset and as a register reset end
``query.py``           finds the ID select and the read data of the field's bits in a netlist, and ranks
                       the clusters near the select with the reach left without each (``make revision-query``)
``spares_used.tsv``    spare pins that the change connects, and their nets
``loads.tsv``          start pins that the change moves to the change's nets
``start.sha256``       digest of release 1.3's final DEF, run 30's (``sha256sum`` of the file)
``layout.tcl``         the change on the routed database
``faults/``            the fault that takes the new connection out of the final DEF
``pictures.tcl``       the whole layout and a close-up of the used spares and touched nets
``read_path.tcl``      slack of the changed read path with a sign-off run's parasitics
=====================  ===========================================================================

Procedure for a metal-only fix
------------------------------

A later fault is mended the same way, in a folder of its own under ``eco/`` with its own make
include, configuration and release number. The steps below are those that this change took.

1. Write the fix as a patch on the released copy of the RTL and the testbench, with a test that
   fails on the released netlist. Run the bench, coverage and mutants on the patched copy through
   the sign-off command (``--only lock,design,bench,mutants,coverage``), and add them to CI.

2. Find the logic of the fix in the released final netlist by query, never by reading names off a
   picture. ``query.py`` simulates the fan-in cones of the registers that the fix changes on random
   states and names the nets that equal the decode the fix needs. Print the cones of the changed
   registers with cell places, and take the net where the fix needs the fewest gates.

3. Choose the spares. Take a cluster near the nets to be tapped, and prefer a net driven by a strong
   cell: a new branch of 150 um adds about 0.03 pF, which put an or2_1 over the 0.75 ns slew limit
   at ss_100C_1v60 in a trial. The spare list of the hand-off gives each spare's place, and the
   spare check gives the reach of the clusters still complete once a spare is used. A spare
   flip-flop's clock must be cut from its tie and routed from a leaf buffer of its domain, a new
   sink that the configuration's clock tree exception must name.

4. Write the change as two tables, the spare pins with their new nets (``spares_used.tsv``) and the
   start pins that move (``loads.tsv``). A net that the start lacks is created by the script. Every
   pin of a used spare that the table leaves out stays on its tie net, so a spare input that must
   be 0 needs no connection.

5. Write the estimate into the specification and the configuration's goals before the first run of
   the script: no cell added, removed, moved or resized, and the nets rerouted. In a dense region
   the router reroutes many neighbours of each new pin access, 119 nets for the two select taps of
   this change and 251 for the cut of its read data, so count the regions that the new
   connections enter, not only the touched nets.

6. Run the script on the rebuilt start (``make revision-layout`` here). It checks the start's digest,
   moves the pins by query, removes the wires of nets that lost a pin, routes the touched nets by
   incremental global and detailed routing on met1 to met4 with antennas cured by metal jumpers
   alone, and stops on a leftover antenna violation or on any cell that differs from the start.

7. Sign off on the change's own configuration. Its ``[files] synth`` is the patched copy's
   synthesis, so ``equiv`` and ``rtl`` compare the final netlist with the fixed RTL. ``[frozen]``
   keeps ports, pins, pin order, outline, placement, clock tree and base layers, with met5 and via4
   frozen, and leaves ``logic`` out. A ``[[fault]]`` takes the new connection out of the final DEF,
   and the fixed test must then fail at gate level.

8. Run every own check on the new layout, the spare check with the change's list
   (``SPARE_USED``), which must list each used spare and fail on any other connected spare, and the
   mask list against the released GDS, which names the masks to make and fails on any layer below
   mcon, via4 or met5. Compare the abstract with the released one and read the hand-off views
   beside flat timing.

9. Record the run, renew the record rows for the new configuration's name alone, and step the
   revision field in the interface's table.
