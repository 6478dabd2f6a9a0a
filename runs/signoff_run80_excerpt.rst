.. ==========================================================================
.. signoff_run80_excerpt.rst
.. Worst setup paths of run 80 in mode fast at SS, from sign-off's reports
.. ==========================================================================

=========================================================
Nzega-CHN run 80: worst setup paths in ``fast`` at SS
=========================================================

The path of least setup slack of each level in mode ``fast`` at SS,
copied unchanged from the sign-off command's timing report of run 80
(commit dc3db12, ``build/signoff/LEVEL/timing/fast/SS/setup.rpt``) by
picking the path with the least slack. Times in ns. The figures rest on
the typical-only SRAM views and are estimates.

1. split_tree
=============

::

   Startpoint: g_stage[2].g_flop.u_stage.x8[15]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by dsp_clk)
   Endpoint: g_stage[2].g_flop.u_stage.u_halfband.partial_h_q[26]$_DFF_P_
             (rising edge-triggered flip-flop clocked by dsp_clk)
   Path Group: dsp_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock dsp_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.5885    0.0163    0.0036    0.0036 ^ dsp_clk (in)
        1    7.9500    0.0186    0.0281    0.0317 ^ clock_port_buffer6851/Y (BUFx12_ASAP7_75t_L)
        3   19.8299    0.0325    0.0400    0.0717 ^ clkbuf_0_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.4175    0.0224    0.0365    0.1081 ^ clkbuf_2_2_0_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        5   16.2352    0.0275    0.0395    0.1476 ^ clkbuf_3_2__f_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3851    0.0112    0.0320    0.1796 ^ clkbuf_4_4__f_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        3   18.8341    0.0299    0.0331    0.2127 ^ clkbuf_leaf_22_dsp_clk/Y (BUFx12_ASAP7_75t_L)
       11   23.4168    0.0365    0.0288    0.2416 ^ g_stage[2].g_flop.u_stage.u_operand_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       24   14.1450    0.0243    0.0411    0.2827 ^ clkbuf_leaf_5__12246_/Y (BUFx12_ASAP7_75t_L)
                       0.0244    0.0009    0.2835 ^ g_stage[2].g_flop.u_stage.x8[15]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
        4    5.1424    0.0431    0.0681    0.3516 ^ g_stage[2].g_flop.u_stage.x8[15]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
        2    3.4088    0.0360    0.0240    0.3756 v _65981_/Y (INVx1_ASAP7_75t_SL)
        1    2.0135    0.0774    0.0449    0.4205 ^ _66014_/CON (FAx1_ASAP7_75t_L)
        1    1.5215    0.0579    0.0616    0.4821 v _66031_/SN (FAx1_ASAP7_75t_SL)
        1    1.9808    0.0784    0.0504    0.5326 ^ _66032_/CON (FAx1_ASAP7_75t_L)
        1    1.5303    0.0612    0.0306    0.5632 v _66032_/SN (FAx1_ASAP7_75t_L)
        1    2.0164    0.0799    0.0517    0.6149 ^ _66033_/CON (FAx1_ASAP7_75t_L)
        1    1.6175    0.0646    0.0316    0.6465 v _66033_/SN (FAx1_ASAP7_75t_L)
        1    2.0576    0.0815    0.0531    0.6995 ^ _66034_/CON (FAx1_ASAP7_75t_L)
        1    1.5409    0.0620    0.0311    0.7306 v _66034_/SN (FAx1_ASAP7_75t_L)
        1    0.6429    0.0554    0.0359    0.7665 ^ _66035_/CON (FAx1_ASAP7_75t_L)
        1    1.6272    0.0268    0.0158    0.7824 v _66047_/Y (INVx1_ASAP7_75t_SL)
        3    2.1176    0.0810    0.0815    0.8638 v _66048_/SN (FAx1_ASAP7_75t_L)
        3    1.6636    0.0167    0.0424    0.9063 v _66064_/Y (AND2x2_ASAP7_75t_L)
        1    0.6912    0.0160    0.0312    0.9375 v _66067_/Y (AO22x1_ASAP7_75t_L)
        3    3.2327    0.0272    0.0464    0.9839 v _66068_/Y (AO331x2_ASAP7_75t_SL)
        2    1.5804    0.0274    0.0176    1.0015 ^ _66083_/Y (AOI21x1_ASAP7_75t_SL)
        2    2.1534    0.0194    0.0279    1.0294 ^ _66087_/Y (MAJx2_ASAP7_75t_SL)
                       0.0194    0.0005    1.0299 ^ g_stage[2].g_flop.u_stage.u_halfband.partial_h_q[26]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                           1.0299   data arrival time
   
                                 0.8333    0.8333   clock dsp_clk (rise edge)
                                 0.0000    0.8333   clock source latency
        1    1.2960    0.0154    0.0026    0.8359 ^ dsp_clk (in)
        1    7.6575    0.0182    0.0251    0.8610 ^ clock_port_buffer6851/Y (BUFx12_ASAP7_75t_L)
        3   18.9524    0.0314    0.0355    0.8965 ^ clkbuf_0_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        2   10.8325    0.0221    0.0323    0.9288 ^ clkbuf_2_2_0_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        5   14.7726    0.0257    0.0347    0.9636 ^ clkbuf_3_2__f_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        7   13.3470    0.0237    0.0336    0.9971 ^ clkbuf_4_3__f_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        3   11.9291    0.0217    0.0330    1.0302 ^ clkbuf_leaf_15_dsp_clk/Y (BUFx12_ASAP7_75t_L)
        5    8.7690    0.0185    0.0227    1.0528 ^ g_stage[2].g_flop.u_stage.u_halfband.u_partial_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
       20   10.3392    0.0204    0.0291    1.0820 ^ clkbuf_leaf_1__12244_/Y (BUFx12_ASAP7_75t_L)
                       0.0210    0.0018    1.0838 ^ g_stage[2].g_flop.u_stage.u_halfband.partial_h_q[26]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                -0.0270    1.0568   clock uncertainty
                                 0.0173    1.0741   clock reconvergence pessimism
                                -0.0321    1.0420   library setup time
                                           1.0420   data required time
   -------------------------------------------------------------------------------------
                                           1.0420   data required time
                                          -1.0299   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0121   slack (MET)

2. nzega_chn
============

::

   Startpoint: ant0_i[12] (input port clocked by dsp_clk)
   Endpoint: antenna0_i[12]$_DFF_P_
             (rising edge-triggered flip-flop clocked by dsp_clk)
   Path Group: dsp_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock dsp_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   13.7277    0.0628    0.0333    0.0333 ^ dsp_clk (in)
        1    0.6601    0.0103    0.0374    0.0707 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_R)
        1   14.3616    0.0656    0.0559    0.1265 ^ clock_delay_common_01455/Y (BUFx4_ASAP7_75t_R)
        2    1.7739    0.0117    0.0488    0.1753 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_R)
        1   16.2328    0.0610    0.0474    0.2227 ^ clock_spine_root/Y (BUFx5_ASAP7_75t_R)
        1   14.0484    0.0276    0.0594    0.2821 ^ clkbuf_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        9   43.1647    0.0979    0.0820    0.3640 ^ clkbuf_1_0_0_dsp_clk/Y (BUFx8_ASAP7_75t_R)
        3   16.6883    0.0327    0.0687    0.4328 ^ clkbuf_2_2__f_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        2   11.5760    0.0344    0.0471    0.4799 ^ clkbuf_leaf_4_dsp_clk/Y (BUFx6f_ASAP7_75t_R)
        7   21.5069    0.0397    0.0328    0.5127 ^ u_nco.u_sample_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
        7    4.2303    0.0172    0.0403    0.5530 ^ clkbuf_leaf_1__02531_/Y (BUFx6f_ASAP7_75t_R)
                       0.0172    0.0001    0.5531 ^ u_nco.sample_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.5239    1.0770 v input external delay
        1    5.4956    0.0289    0.0134    1.0904 v ant0_i[12] (in)
        1    3.2421    0.0575    0.0591    1.1495 v input4/Y (HB1xp67_ASAP7_75t_R)
        1    0.5973    0.0319    0.1189    1.2685 v hold2461/Y (HB4xp67_ASAP7_75t_R)
                       0.0319    0.0000    1.2685 v antenna0_i[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.2685   data arrival time
   
                                 0.8333    0.8333   clock dsp_clk (rise edge)
                                 0.0000    0.8333   clock source latency
        1   13.1544    0.0603    0.0289    0.8622 ^ dsp_clk (in)
        1    0.5205    0.0100    0.0331    0.8953 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_R)
        1   13.7882    0.0631    0.0498    0.9451 ^ clock_delay_common_01455/Y (BUFx4_ASAP7_75t_R)
        2    1.3048    0.0110    0.0426    0.9877 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_R)
        1   15.6594    0.0590    0.0423    1.0300 ^ clock_spine_root/Y (BUFx5_ASAP7_75t_R)
        1   13.8443    0.0272    0.0523    1.0823 ^ clkbuf_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        9   40.4478    0.0927    0.0722    1.1545 ^ clkbuf_1_0_0_dsp_clk/Y (BUFx8_ASAP7_75t_R)
        3   15.9516    0.0314    0.0600    1.2145 ^ clkbuf_2_2__f_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        1    0.8441    0.0143    0.0432    1.2577 ^ clkbuf_3_1_0_dsp_clk/Y (BUFx4_ASAP7_75t_R)
        5    6.5534    0.0222    0.0270    1.2847 ^ clkbuf_4_0__f_dsp_clk/Y (BUFx6f_ASAP7_75t_R)
       20    9.4474    0.0304    0.0325    1.3172 ^ clkbuf_leaf_23_dsp_clk/Y (BUFx6f_ASAP7_75t_R)
                       0.0309    0.0019    1.3192 ^ antenna0_i[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.2922   clock uncertainty
                                 0.0000    1.2922   clock reconvergence pessimism
                                -0.0169    1.2753   library setup time
                                           1.2753   data required time
   -------------------------------------------------------------------------------------
                                           1.2753   data required time
                                          -1.2685   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0068   slack (MET)
