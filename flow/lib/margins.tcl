# ----------------------------------------------------------------------------
# margins.tcl
# Setup margin of each flow stage
# ----------------------------------------------------------------------------

# A stage's worst setup slack at the slow corner, less its margin, must not
# be above the routed and extracted slack of the same run.
#
# Each margin is a stage's worst slack at the slow corner less the routed
# and extracted slack of the closure run (scripts of commit c4f9175, post-
# route repair variant, routed slack -2.112 ns), rounded up to 50 ps, and
# none is below zero. They are renewed from each full routed run whose
# figures the README states.
#
# Stage     Seen (ns)   Source of the margin
# synthesis    -        unbuffered fanout makes it pessimistic, so none
# placement   -1.053    -1.053 + 2.112 = 1.059
# clock       -0.313    -0.313 + 2.112 = 1.799
# route       -4.412    pessimistic against the routed block (detours
#                       that the post-route repair's reroute removes), so none

# Stage      Database       Parasitics       Clocks       Margin (ns)
set stage_margins {
  synthesis  1_synth.odb    none             ideal        0.00
  placement  3_place.odb    placement        ideal        1.10
  clock      4_cts.odb      placement        propagated   1.80
  route      5_1_grt.odb    global_routing   propagated   0.00
}
