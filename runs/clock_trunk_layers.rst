Clock trunks on met3 and met4
=============================

The clock trunks, from the root to the last buffer ahead of the registers,
must use met3 and met4, with met1 and met2 only within 2 um of a pin. The
flow's own check, ``make check-clock-layers``, reads the routed DEF and
measures every met1 and met2 wire of a clock net that reaches no register or
SRAM clock pin against the pins of that net.

Run 6 kept the clock layer range of the router and gave every trunk level the
tree builder's non-default rule. The check failed::

   clock layers: clknet_0__000515_ met2 (1639.21, 534.82) to (1639.21, 626.45) is beyond pin access
   clock layers: 149 trunk nets, 2742 wires on met1 and met2, 1015 farther than 2.0 um from a pin of their net

The global routes of the trunks were on met3 and met4, but the rule asks for
1.24 um of spacing on met4, where every third track is reserved and the grid
takes more. The detailed router found too few met4 tracks with that spacing and
ran the trunks' vertical legs on met2 instead, up to 92 um long.

Two trials on the same placement separated the causes:

==============================================  ===========  ==========
trunk settings                                  wires        offending
                                                on met1-2
==============================================  ===========  ==========
tree's rule, clock layer range (run 6)          2,742        1,015
tree's rule, trunk nets held to met3 and met4   1,638        214
no rule, clock layer range                      1,016        45
no rule, trunk nets held to met3 and met4       975          0
==============================================  ===========  ==========

The tree is now built without a non-default rule, and the trunk nets are held
to met3 and met4 by the router's own per-net layer command, called through the
hook ``keep_net_layers`` before global and detailed routing. Wire estimates for
the clock use the met3 and met4 values. In run 7 the check passed (149 trunk
nets, 990 met1 and met2 wires, none beyond pin access), and detailed routing
stayed clean, but two gcell edges at the inner end of the channel between
``u_mem_covariance`` and ``u_mem_fft_synthesis`` went over, which
``channel_mouths.rst`` takes up.

=====  ============  ============  ============  ==========  ===========
run    setup ns      hold ns       hold ns       overflow    trunk wires
       func, slow    func, fast    shift, fast   edges       offending
=====  ============  ============  ============  ==========  ===========
6      +0.808        +0.077        +0.113        0           1,015
7      +1.105        +0.085        +0.124        2           0
=====  ============  ============  ============  ==========  ===========

Not checked: crosstalk on the trunks, which no limit asks for; the trunks now
keep only the default spacing.
