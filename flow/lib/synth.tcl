# ----------------------------------------------------------------------------
# synth.tcl
# Hierarchical Yosys synthesis onto the kit cells
# ----------------------------------------------------------------------------

yosys -import

set top      $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Kit cells and macros stand as black boxes, so instantiated clock gates and
# SRAMs pass through untouched.
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set cell_lib [lindex $::env(LIB_FILES) 0]

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Hierarchy is kept, so every unit keeps its own cells and reports.
# ABC's generic pass is skipped, because it turns adders into slow chains.
synth -top $top -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Registers take the names of the nets they drive, which keeps them matched
# to the RTL in equivalence.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_common [list {*}$liberty_args {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr]

# The flow's sized script gives about 1.8 times the cells of ABC's own
# delay-driven one. Only the modules named in SYNTH_SIZED_MODULES, whose
# stages missed the period with the smaller mapping, take it. An entry
# MODULE:PARAMETER=VALUE names the parameter sets of MODULE that give
# PARAMETER that value, which the canonical RTLIL declares in each derived
# module under a hashed name.
proc sized_patterns {rtlil_path entry} {
  if {![regexp {^([^:]+):(\w+)=(\w+)$} $entry -> module parameter value]} {
    return [list *${entry}*]
  }
  set patterns {}
  set current  ""
  set handle [open $rtlil_path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^module (\S+)$} $line -> name]} {
      set current $name
    } elseif {[string match "*\\$module" $current]
              && [regexp "^  parameter \\\\$parameter \"?(\\w+)\"?\$" $line -> found] && $found eq $value} {
      if {![regexp {^\$paramod\$([0-9a-f]+)\\} $current -> hash]} {
        error "sized mapping: $current has no hashed name"
      }
      lappend patterns *${hash}*
    }
  }
  close $handle
  if {[llength $patterns] == 0} {
    error "sized mapping: no module matches $entry"
  }
  return $patterns
}

foreach entry $::env(SYNTH_SIZED_MODULES) {
  foreach pattern [sized_patterns $results/1_1_yosys_canonicalize.rtlil $entry] {
    puts "sized mapping: $entry as $pattern"
    abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$abc_common \
      -D $::env(ABC_CLOCK_PERIOD_IN_PS) $pattern
  }
}

abc {*}$abc_common -D $::env(SYNTH_MAP_TARGET_PS)

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# ----------------------------------------------------------------------------
# Unit reports
# ----------------------------------------------------------------------------

tee -o $reports/synth_stat.txt stat {*}$liberty_args
tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $reports/synth_check.txt check
write_verilog -noexpr -nohex -nodec $results/1_2_yosys.v

# The timer's netlist reader takes no signed declarations, and a mapped
# netlist has no arithmetic that depends on them, so the keyword is dropped.
set handle [open $results/1_2_yosys.v r]
set netlist [read $handle]
close $handle
regsub -all -line {^(\s*(?:input|output|inout|wire))\s+signed\M} $netlist {\1} netlist
set handle [open $results/1_2_yosys.v w]
puts -nonewline $handle $netlist
close $handle
