Clock trunk check
=================

The trunk check was rewritten to judge pin access by an allowance derived in
the project checks guide (section Clock trunk, Pin-access allowance), to
measure the spacing of the trunk wire and to give every trunk net its own
line with level, driver, layers, widths, pin access, spacing and slew. It was
run on copies of the layout of the first full pass (commit 8d25efc), with the
check of this change on top of commit 633dc43.

What was run
------------

=============================  ===========================================  =================
Run                            Command                                      Database
=============================  ===========================================  =================
Final layout                   ``make trunk-report CHECK_THREADS=3``        6_final, its SPEF
Routed layout                  same                                         5_route, extracted
Routed again, wires off track  route stage with ``-spread_off_track`` on    5_route, extracted
                               both detailed routes, 3 threads
Routed again, trunk first      route stage with the trunk nets as           5_route, extracted
                               ``-first_nets`` of both detailed routes,
                               3 threads
Bad copies                     ``make trunk-faults CHECK_THREADS=3``        from 6_final
=============================  ===========================================  =================

Result on the final layout
--------------------------

The final layout fails the check on pin access alone::

   [trunk] spacing: 364559 shapes on Metal4/Metal5 compared in 2.49 s
   [trunk] longest pin access 2.40 um, least spacing 0.420 um, worst trunk slew 0.354 ns
   [trunk] 1050 trunk nets, 52 failing (rule 0, layers 0, pin access 52, spacing 0, slew 0)
   [trunk] FAIL

==============================  ================================================
Item                            Final layout of the first full pass
==============================  ================================================
Trunk nets                      1,050 (1,041 of ``clk``, 9 of ``hclk``), all on
                                ``clock_trunk``
Layers                          Metal4 and Metal5 at 0.40 um, pin access on
                                Metal1 (0.16 um), Metal2 and Metal3 (0.20 um),
                                tapers on Metal4 (0.20 um)
Nets with any pin-access piece  905
Longest pin-access reach        2.40 um (``clknet_7_3_0_clk``, Metal3 at
                                702.24, 375.06), 52 nets over 0.96 um, 8 over
                                1.44 um
Least spacing                   0.420 um (``clknet_3_5__f_clk`` to a Metal4
                                supply pin of ``u_cosh_table`` in lane 2), no
                                net below 0.42 um
Worst trunk slew (slow)         0.354 ns (``clknet_4_9_0_clk``), worst clock
                                pin 0.354 ns of ``clk``, 0.202 ns of ``hclk``
==============================  ================================================

The whole check took 21 s with three threads.

Cause
-----

Every trunk pin holds a crossing of tracks, so each over-long piece is a jog
that the router chose. In the cases that were looked at, the Metal4 track
above the pin and the next one were taken by the rule wire of another trunk
net or by a signal wire, so the via stack stepped three to five tracks
aside on Metal3 to the nearest corner of its own trunk wire. For example,
``clknet_3_2__f_g_lane_0__u_lane__00081_`` reaches the input of
``clkbuf_leaf_11_g_lane_0__u_lane__00081_`` at x = 616.32 um by 2.4 um of
Metal3, because the trunk wire of ``clknet_9_233__f_clk`` runs on Metal4 at
x = 615.84 um, 0.48 um away, and that of ``clknet_7_34_0_clk`` at 617.28 um.
The pieces are short and add little delay, but they are not pin access as
the allowance defines it.

Two changes to the detailed route were tried as fixes, each on the clock tree
stage's database of the first full pass. Wires free to leave the tracks were
to let a landing sit between two tracks, and routing the trunk nets first was
to give their landings the tracks over the pins before other nets take them.

=============================  ============  ============  ===========
Routed layout                  Nets over     Nets over     Longest
                               0.96 um       1.44 um       reach
=============================  ============  ============  ===========
As built (5_route)             52            8             2.40 um
Wires off track                49            7             2.40 um
Trunk nets first               52            8             2.40 um
=============================  ============  ============  ===========

The 49 nets that still fail off track are among the 52 of the layout as
built, and routing the trunk first gave the same 52 nets with the same
reaches, so neither change is proposed for the router.

The cause is removed in the ECO stage instead: it moves the cell behind each
such pin by whole sites to a spot whose Metal4 landing is clear of other
trunk and supply wire by the rule's spacing, and routes its nets again (run
record Closure). On the closure layout 43 trunk nets had pieces over
0.96 um after routing; one round moved 45 cells, and the check then passes
all 1,068 trunk nets, with the longest pin-access piece at 0.91 um, the least
spacing at 0.420 um and the worst trunk slew at 0.305 ns.

Bad copies
----------

The check must fail each copy for its own fault.

=======  ==================================================  ====================
Copy     Summary line                                        Outcome
=======  ==================================================  ====================
unruled  1050 trunk nets, 53 failing (rule 1, layers 0, pin  fails on rule, as it
         access 53, spacing 0, slew 0)                       must
crowded  1050 trunk nets, 53 failing (rule 0, layers 0, pin  fails on spacing, as
         access 52, spacing 1, slew 0)                       it must
=======  ==================================================  ====================

In the unruled copy ``clknet_3_1__f_hclk`` was routed again at 0.20 um on
Metal4 and Metal5, so its whole wire also counts as pin access (235 um). In
the crowded copy the added wire lies 0.300 um from the net's Metal4 wire at
587.64, 648.06. ``make trunk-faults`` took 81 s for both copies.

Not checked
-----------

The first two routed runs were checked before the check read the extracted
parasitics back from a SPEF, and their slew (0.127 ns at worst) came from
the estimates that the extraction left in the session. Their layers, pin
access and spacing are valid, but their slew is not, so it is not given.
The run with the trunk first was checked with the SPEF read back and gave
0.354 ns, as the final layout does. The route stage was run with three
threads, the first full pass with eight. The timing, DRC and antenna
results of the two trial routes were not compared with the first full pass.
