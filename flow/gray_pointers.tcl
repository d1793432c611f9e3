# read-pointer Gray buses, core_clk to each lane
# Each pointer flop also drives the lane's read mux and the core's compare logic. Repair
# buffered those nets and padded the synchronizer branch for hold in test capture, unevenly per
# bit, which left up to 0.84 ns between the bits of a bus. Here each pointer flop is put beside
# its first synchronizer flop, its other loads move behind a buffer, and every bit gets the same
# delay cell ahead of the synchronizer. Both nets at the flop are kept from repair.
# In test capture the lane flops are clocked about 0.37 ns after the core flops of their tile
# at the fast corner, so a plain buffer missed hold there by 0.07 ns.
set gray_fanout_buffer sky130_fd_sc_hd__buf_4
set gray_sync_buffer sky130_fd_sc_hd__dlygate4sd3_1

# make_cell, make_net and driver_of come from flow/scan_stitch.tcl, which runs first
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_lane(\d)\.u_read_pointer_sync\.sync_stage1\\?\[(\d)\\?\]} [$inst getName] -> lane bit]} {
    dict set first_stages $lane $bit $inst
  }
}

set moved 0
foreach lane {0 1 2 3} {
  if {![dict exists $first_stages $lane] || [lsort [dict keys [dict get $first_stages $lane]]] ne {0 1 2 3 4}} {
    error "gray pointers: lane $lane has no five first synchronizer flops"
  }
  dict for {bit sync} [dict get $first_stages $lane] {
    set data [$sync findITerm D]
    set net [$data getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp "^u_lane$lane\\.u_buffer\\.read_pointer\\\\?\\\[$bit\\\\?\\\]" [[$driver getInst] getName]]} {
      error "gray pointers: [$sync getName] is not driven by lane $lane read pointer bit $bit"
    }
    set pointer [$driver getInst]

    # the pointer flop and both buffers stand in the synchronizer flop's row, to its east
    set box [$sync getBBox]
    set x [$box xMax]
    set y [$box yMin]
    set sync_buffer [make_cell $gray_sync_buffer u_lane${lane}_read_pointer_sync_buffer_$bit [list $x $y]]
    set x [[$sync_buffer getBBox] xMax]
    $pointer setLocation $x $y
    set x [expr {$x + [[$pointer getMaster] getWidth]}]
    set fanout_buffer [make_cell $gray_fanout_buffer u_lane${lane}_read_pointer_fanout_buffer_$bit [list $x $y]]

    # the buffers join the lane tile, or legalization puts them outside it
    set group [$pointer getGroup]
    if {$group eq "NULL"} {
      error "gray pointers: [$pointer getName] is not held in its lane tile"
    }
    $group addInst $sync_buffer
    $group addInst $fanout_buffer

    set fanout_net [make_net u_lane${lane}_read_pointer_fanout_$bit]
    set sync_net [make_net u_lane${lane}_read_pointer_sync_$bit]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {$iterm eq $data} {
        $iterm connect $sync_net
      } else {
        $iterm connect $fanout_net
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "gray pointers: lane $lane read pointer bit $bit reaches a port"
    }
    [$sync_buffer findITerm A] connect $net
    [$sync_buffer findITerm X] connect $sync_net
    [$fanout_buffer findITerm A] connect $net
    [$fanout_buffer findITerm X] connect $fanout_net
    foreach kept [list $net $sync_net] {
      $kept setDoNotTouch 1
    }
    $sync_buffer setDoNotTouch 1
    incr moved
  }
}
global_connect
puts "gray pointers: $moved read-pointer bits placed beside their synchronizers"
