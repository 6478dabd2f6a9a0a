# ============================================================================
# func.sdc
# split_tree functional mode constraints, 1.125 GHz grade
# ============================================================================

# Times in ps. The mode's period and the port budgets that the built top
# leaves the partition at it; all else is in functional.sdc.

set dsp_period 888.9

# Port budgets against the mean register clock arrival: maximum and minimum
# of the time that the top takes outside each group of ports
set port_budgets {
  rst_n         {max 560 min 0}
  antenna       {max 310 min 0}
  configuration {max 505 min 0}
  cfg_rdata     {max 555 min 0}
  link_ready    {max 195 min 0}
  link          {max 595 min -20}
  status        {max 625 min 0}
  scan_en       {max 400 min 0}
  scan_in       {max 510 min 0}
  scan_out      {max 570 min -30}
}

source [file join [file dirname [info script]] functional.sdc]
