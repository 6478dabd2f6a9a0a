# ============================================================================
# fast.sdc
# Constraints of nzega_chn, 1.2 GHz speed grade (mode fast)
# ============================================================================
# Times in ps. The mode's dsp_clk period; all else is in functional.sdc.

set dsp_period 833.3

source [file join [file dirname [info script]] functional.sdc]
