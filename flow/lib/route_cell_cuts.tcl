# ----------------------------------------------------------------------------
# route_cell_cuts.tcl
# Cell contact cuts as obstructions for detailed routing
# ----------------------------------------------------------------------------

# The platform's cell LEF leaves out a few of the mcon cuts of the cell GDS,
# and the router keeps no spacing to a cut that it cannot see. In the
# release run it put an L1M1 via 0.085 um from the cut under the li1 port
# of SET_B on an sdfstp_1 (ct.2). Each missing cut is added to its master
# as an obstruction. The masters are saved with the database, so a later
# session finds the cuts there and adds none.
proc route_add_cell_cuts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer mcon]

  # Kit cells in the block
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [string match sky130_fd_sc_hd__* [$master getName]]} {
      dict set masters [$master getName] $master
    }
  }

  # Cuts from the cell GDS
  set cut_file $::env(OBJECTS_DIR)/cell_cuts.txt
  file mkdir $::env(OBJECTS_DIR)
  set gds_files [lsearch -all -inline $::env(GDS_FILES) *sky130_fd_sc_hd*]
  exec klayout -b -r [file join [file dirname [info script]] route_cell_cuts.py] \
    -rd gds_files=$gds_files -rd cells=[dict keys $masters] -rd out=$cut_file 2>@1

  # Cuts the masters already have
  set known [dict create]
  dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $layer} {
        dict lappend known $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set handle [open $cut_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  set added 0
  set changed [dict create]
  foreach line $lines {
    lassign $line name x1 y1 x2 y2
    set covered 0
    if {[dict exists $known $name]} {
      foreach box [dict get $known $name] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      odb::dbBox_create [dict get $masters $name] $layer $x1 $y1 $x2 $y2
      dict incr changed $name
      incr added
    }
  }
  utl::info FLW 936 "[llength $lines] mcon cuts read from the cell GDS for [dict size $masters] cells,\
    $added added as obstructions to [dict size $changed] of them"
}

route_add_cell_cuts
