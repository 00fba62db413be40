# ----------------------------------------------------------------------------
# margins.tcl
# Setup margin of each flow stage
# ----------------------------------------------------------------------------

# A stage's worst setup slack at the slow corner, less its margin, must not
# be above the routed and extracted slack of the same run.
#
# The first margins are the optimism seen on the integration run of the
# placed block with stand-in delta E and record units, routed without timing
# repair after global routing and with three detailed-routing passes. Its
# routed slack was -4.673 ns (max calibre rules). Each margin is the stage's
# slack less that figure, rounded up to 50 ps, and none is below zero. They
# are renewed from the first full routed run.
#
# Stage     Seen (ns)   Source of the margin
# synthesis  -16.652    unbuffered fanout makes it pessimistic, so none
# placement   -0.777    -0.777 + 4.673 = 3.896
# clock       -1.371    -1.371 + 4.673 = 3.302
# route       -4.312    -4.312 + 4.673 = 0.361

# Stage      Database       Parasitics       Clocks       Margin (ns)
set stage_margins {
  synthesis  1_synth.odb    none             ideal        0.00
  placement  3_place.odb    placement        ideal        3.90
  clock      4_cts.odb      placement        propagated   3.35
  route      5_1_grt.odb    global_routing   propagated   0.40
}
