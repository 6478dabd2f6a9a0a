.. ==========================================================================
.. signoff_run86_excerpt.rst
.. Worst setup paths of run 86 in mode fast at SS, from sign-off's reports
.. ==========================================================================

=====================================================
Nzega-CHN run 86: worst setup paths in ``fast`` at SS
=====================================================

The path of least setup slack of each level in mode ``fast`` at SS,
copied unchanged from the sign-off command's timing report of run 86
(commit cdade1f, ``build/signoff/LEVEL/timing/fast/SS/setup.rpt``) by
picking the path with the least slack. Times in ns. The figures rest on
the typical-only SRAM views and are estimates. The partition's path is
that of release 1.4's run 80, whose layout it keeps.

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

   Startpoint: ant0_i[4] (input port clocked by dsp_clk)
   Endpoint: antenna0_i[4]$_DFF_P_
             (rising edge-triggered flip-flop clocked by dsp_clk)
   Path Group: dsp_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock dsp_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   13.6005    0.0621    0.0330    0.0330 ^ dsp_clk (in)
        1    1.2669    0.0110    0.0376    0.0707 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_R)
        1   14.2401    0.0324    0.0352    0.1059 ^ clock_delay_common_01434/Y (BUFx10_ASAP7_75t_R)
        2    3.5671    0.0122    0.0434    0.1493 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_R)
        1    0.7476    0.0079    0.0216    0.1709 ^ clock_spine_root/Y (BUFx12f_ASAP7_75t_R)
        1   16.2127    0.0911    0.0529    0.2238 ^ clock_delay_spine_01435/Y (BUFx3_ASAP7_75t_R)
        1   18.5551    0.0362    0.0646    0.2884 ^ clkbuf_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        9   43.6601    0.0700    0.0670    0.3554 ^ clkbuf_1_0_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        2    9.7392    0.0224    0.0640    0.4193 ^ clkbuf_2_3__f_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        1    7.0637    0.0240    0.0426    0.4620 ^ clkbuf_leaf_1_dsp_clk/Y (BUFx8_ASAP7_75t_R)
       14   38.7895    0.0576    0.0342    0.4962 ^ u_mixer.u_product_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       20   11.4767    0.0354    0.0547    0.5508 ^ clkbuf_leaf_13__02532_/Y (BUFx6f_ASAP7_75t_R)
                       0.0355    0.0014    0.5522 ^ u_mixer.product_qc_low[13]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                 0.5242    1.0764 v input external delay
        1    6.1123    0.0304    0.0148    1.0912 v ant0_i[4] (in)
        1    0.3427    0.0227    0.0792    1.1704 v hold2386/Y (HB3xp67_ASAP7_75t_R)
        1    0.3554    0.0128    0.0328    1.2033 v hold2387/Y (HB1xp67_ASAP7_75t_R)
        1    0.3648    0.0128    0.0293    1.2326 v hold5064/Y (HB1xp67_ASAP7_75t_R)
        1    2.3112    0.0430    0.0457    1.2784 v input11/Y (HB1xp67_ASAP7_75t_R)
                       0.0430    0.0009    1.2793 v antenna0_i[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)
                                           1.2793   data arrival time

                                 0.8333    0.8333   clock dsp_clk (rise edge)
                                 0.0000    0.8333   clock source latency
        1   13.0271    0.0597    0.0287    0.8620 ^ dsp_clk (in)
        1    0.9646    0.0105    0.0332    0.8952 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_R)
        1   13.6668    0.0313    0.0315    0.9267 ^ clock_delay_common_01434/Y (BUFx10_ASAP7_75t_R)
        2    2.6952    0.0111    0.0378    0.9645 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_R)
        1    0.5826    0.0076    0.0190    0.9835 ^ clock_spine_root/Y (BUFx12f_ASAP7_75t_R)
        1   15.6394    0.0879    0.0470    1.0304 ^ clock_delay_spine_01435/Y (BUFx3_ASAP7_75t_R)
        1   17.9818    0.0352    0.0570    1.0875 ^ clkbuf_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        9   41.4929    0.0667    0.0587    1.1462 ^ clkbuf_1_0_0_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        2    8.9617    0.0211    0.0560    1.2022 ^ clkbuf_2_3__f_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        3   14.3973    0.0265    0.0317    1.2339 ^ clkbuf_3_2__f_dsp_clk/Y (BUFx12f_ASAP7_75t_R)
        1    0.8333    0.0091    0.0294    1.2633 ^ clkbuf_4_3_0_dsp_clk/Y (BUFx6f_ASAP7_75t_R)
        3    3.1373    0.0138    0.0212    1.2845 ^ clkbuf_5_1__f_dsp_clk/Y (BUFx6f_ASAP7_75t_R)
       21   14.8355    0.0435    0.0353    1.3199 ^ clkbuf_leaf_27_dsp_clk/Y (BUFx6f_ASAP7_75t_R)
                       0.0436    0.0011    1.3210 ^ antenna0_i[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                                -0.0270    1.2940   clock uncertainty
                                 0.0000    1.2940   clock reconvergence pessimism
                                -0.0128    1.2812   library setup time
                                           1.2812   data required time
   -------------------------------------------------------------------------------------
                                           1.2812   data required time
                                          -1.2793   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0019   slack (MET)
