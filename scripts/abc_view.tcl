# ----------------------------------------------------------------------------
# abc_view.tcl
# ABC's own delay figures for one module's mapping
# ----------------------------------------------------------------------------
#
# Usage: VIEW_RESULTS=DIR [VIEW_MODULE=dsu_de2000] [VIEW_TARGETS="8000 5000"]
#          [VIEW_OUT=build/checks/abc_view] yosys -c scripts/abc_view.tcl
#
# DIR holds the flow's 1_1_yosys_canonicalize.rtlil.

yosys -import

set results $::env(VIEW_RESULTS)
set module  [expr {[info exists ::env(VIEW_MODULE)] ? $::env(VIEW_MODULE) : "dsu_de2000"}]
set targets [expr {[info exists ::env(VIEW_TARGETS)] ? $::env(VIEW_TARGETS) : "8000"}]
set out     [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "build/checks/abc_view"}]
set flow    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
file mkdir $out

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set handle [open build/kit/kit.mk]
foreach text [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $text -> name value]} {
    set kit($name) [string trim $value]
  }
}
close $handle

set libs [list $kit(KIT_LIB_SLOW) {*}$kit(KIT_SRAM_LIBS)]
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $kit(KIT_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# The platform's ABC_DRIVER_CELL and ABC_LOAD_IN_FF, as the flow writes them
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle

# ----------------------------------------------------------------------------
# Generic synthesis as in flow/lib/synth.tcl
# ----------------------------------------------------------------------------

read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top dsu
synth -top dsu -noabc -booth -extra-map $flow/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $kit(KIT_LIB_SLOW) {*}$dont_use_args
opt
setundef -zero
design -save generic

# ----------------------------------------------------------------------------
# Mapping at each target
# ----------------------------------------------------------------------------

# Yosys's own script for a Liberty with constraints, as the flow runs it,
# with &nf made verbose and a timing report ahead of the sizing as well
foreach target $targets {
  set script $out/view_$target.abc
  set handle [open $script w]
  puts $handle [join [list strash {&get -n} {&fraig -x} {&put} scorr dc2 dretime strash {&get -n} \
                        {&dch -f} "&nf -v -D $target" {&put} stime buffer "upsize -D $target" \
                        "dnsize -D $target" {stime -p}] "\n"]
  close $handle

  design -load generic
  tee -o $out/abc_$target.txt abc {*}$liberty_args {*}$dont_use_args -constr $constraints \
    -script $script *${module}*
}
