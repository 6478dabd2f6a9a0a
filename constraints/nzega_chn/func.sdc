# ============================================================================
# func.sdc
# Functional mode constraints of nzega_chn, 1.125 GHz grade
# ============================================================================
# Times in ps. The mode's dsp_clk period; all else is in functional.sdc.

set dsp_period 888.9

source [file join [file dirname [info script]] functional.sdc]
