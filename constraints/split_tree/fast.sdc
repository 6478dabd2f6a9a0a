# ============================================================================
# fast.sdc
# split_tree 1.2 GHz speed grade constraints (mode fast)
# ============================================================================

# Times in ps. The mode's period and the port budgets that the built top
# leaves the partition at it; all else is in functional.sdc.

set dsp_period 833.3

# Port budgets against the mean register clock arrival: maximum and minimum
# of the time that the top takes outside each group of ports. Each maximum
# is the budget of func less 55 ps, which leaves the partition the time that
# func leaves it less 0.6 ps, or the top's derived figure with 5 ps in hand
# where that is larger (antenna, link ready, scan in, link). scan_en keeps
# its budget, because the top holds it constant, and the minima are those of
# func, because hold does not depend on the period. Every budget thus asks
# at least as much of either level as func does, so a layout built in this
# mode meets func too.
set port_budgets {
  rst_n         {max 505 min 0}
  antenna       {max 265 min 0}
  configuration {max 450 min 0}
  cfg_rdata     {max 500 min 0}
  link_ready    {max 185 min 0}
  link          {max 580 min -20}
  status        {max 570 min 0}
  scan_en       {max 400 min 0}
  scan_in       {max 490 min 0}
  scan_out      {max 515 min -30}
}

source [file join [file dirname [info script]] functional.sdc]
