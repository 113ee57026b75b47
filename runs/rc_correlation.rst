Extraction correlation
======================

The release 1.0 layout (built from commit 33deac7, run record Closure) is
extracted by the flow's own extractor, which the flow's timing, the clock
report and the trunk report read, and by OpenRCX, once in sign-off and once
for the views. The two disagree on the clock trunk by a factor of about
three. This record takes eight nets through these extractions, through a
one-off run of the flow's extractor with resistance from the technology LEF,
and through a resistance and capacitance worked by hand from that LEF, term
by term. Sign-off's figures are the ones the release was signed on.

``scripts/rc_correlation.py`` read the final DEF, the technology LEF and eight
SPEF files with two processes in about 40 s, and compared the views' SPEF with
sign-off's on every net::

   python3 scripts/rc_correlation.py --jobs 2 --def $BUILD_DIR/6_final.def \
     --lef $PLATFORM_DIR/lef/sg13g2_tech.lef --spef flow=$BUILD_DIR/6_final.spef \
     --spef flow-lef=LEF_RES.spef --spef signoff-typ=$SIGNOFF_OUT/parasitics/typ_1p20V_25C.spef \
     --spef views-typ=$BUILD_DIR/views/balvi_vtx_typ.spef ... (slow and fast alike) \
     --compare views-slow:signoff-slow --compare views-typ:signoff-typ --compare views-fast:signoff-fast \
     --net clknet_0_clk ... --net net36724 --output rc_correlation.rst --csv rc_correlation.csv

Extractions
-----------

=============  ================================================  ==============================================
Label          File                                              Resistance, as found below
=============  ================================================  ==============================================
hand           Technology LEF: RPERSQ x length / width, cut      Metal2 to Metal5 0.103 ohm/sq (0.515 ohm/um at
               RESISTANCE / cuts, CPERSQDIST x area +            0.20 um, 0.258 at 0.40 um), 20 ohm a cut
               EDGECAPACITANCE x both edges
flow           ``6_final.spef``, the flow's extractor at the     The rules' 0.44 ohm/um at 0.20 um, scaled by
               finish stage, kit's nominal rules                 width (0.22 ohm/um at 0.40 um), 2 ohm a via
                                                                 as in the platform's estimates
flow-lef       One-off run of the same extractor on the final    The platform's wire-estimate values (Metal4
               database with ``-lef_res``                        0.631 ohm/um at 0.20 um), scaled by width, 2
                                                                 ohm a via
signoff-*      Sign-off's OpenRCX extraction, kit's rules, cut   0.44 ohm/um (Metal1 0.6875) at any width,
               resistance from the LEF, one body with            20 ohm a cut
               ``*C_UNIT`` 1.12, 1 and 0.88 pF
views-*        ``make views``: OpenRCX with the same rules,      as sign-off
               ``adjust_rc`` 1.12, 1.00, 0.88 on capacitance
=============  ================================================  ==============================================

The three sign-off files were compared line by line and differ in the
``*C_UNIT`` line alone. The tables below give capacitance at nominal
(``signoff-typ``), where the flow's SPEF and the hand figure also are.

Nets
----

==============================  ==================  ===================================================
Net                             Role                Wire, vias, reason for the choice
==============================  ==================  ===================================================
``clknet_0_clk``                ``clk`` root        812.3 um Metal4 and 41.3 um Metal5 at 0.40 um, 16
                                                    single-cut vias, one load, so the whole net is in
                                                    series
``clknet_4_4_0_clk``            Northwest arm       600.6 um Metal4 and 1,994.8 um Metal5, from y 1288
                                trunk               to 1771 across lanes 1 and 0, 3 buffer loads
``clknet_3_9_0_clk``            Southeast arm       533.4 um Metal4 and 1,673.8 um Metal5, from y 509
                                trunk               to 882 across lanes 3 and 2, feeding
                                                    ``clkbuf_4_16_0_clk`` on the path to the latest
                                                    register (run record Views)
``clknet_6_13_0_clk``           Lane branch         Inside lane 0's region, 437 um, 36 vias, 6 buffer
                                                    loads, fed by the northwest trunk
``clknet_0_u_merge__0004_``     Into the hub        Gated clock root of the merge, 714 um, 44 vias, 7
                                                    buffer loads, reaching x 1471 um, the farthest
                                                    east of the six ``u_merge`` roots
``clknet_0_hclk``               ``hclk`` root       647 um, 35 vias, 6 buffer loads
``g_lane[0].u_lane._28479_``    Short signal        30.4 um in lane 0, 28.6 um of it on Metal4 at
                                                    0.20 um, 6 vias
``net36724``                    Long signal         777.9 um, 773.4 um of it on Metal4 at 0.20 um, 10
                                                    vias, so the trunk's layer at half its width
==============================  ==================  ===================================================

The trunk nets are on ``clock_trunk`` (Metal4 and Metal5 at 0.40 um, tapered
to the default width at the pins). The long signal net has the most Metal4
of the two-pin default-width nets of 400 to 800 um with 99% of their wire on
Metal4, and the short one is a two-pin net of 30 to 35 um with most of its
wire on Metal4.

Results
-------

================================  ========  ========  ========  ========  ========  ========  =========
Net                               R hand    R flow    R flow-   R sign-   R far     R far     far,
                                  (ohm)     (ohm)     lef       off       flow      sign-off  sign-off
                                                      (ohm)     (ohm)     (ohm)     (ohm)     / flow
================================  ========  ========  ========  ========  ========  ========  =========
``clknet_0_clk``                  540.0     219.9     303.4     697.5     219.9     697.5     3.17
``clknet_4_4_0_clk``              1,668.4   670.8     971.6     2,148.8   586.5     1,754.9   2.99
``clknet_3_9_0_clk``              1,448.3   573.4     828.5     1,857.3   436.9     1,358.7   3.11
``clknet_6_13_0_clk``             832.8     168.2     217.7     916.0     73.6      373.1     5.07
``clknet_0_u_merge__0004_``       1,064.8   244.7     325.0     1,200.0   123.9     506.7     4.09
``clknet_0_hclk``                 867.0     212.2     279.8     969.6     121.8     483.8     3.97
``g_lane[0].u_lane._28479_``      135.6     25.2      33.2      122.1     25.2      122.1     4.83
``net36724``                      600.6     361.9     514.6     543.3     361.9     543.3     1.50
================================  ========  ========  ========  ========  ========  ========  =========

R is the sum of every resistor of the net, and R far is the largest
resistance from the driver pin through the resistor tree to a load, which is
what the delay sees. The views' figures equal sign-off's on every net.

================================  ========  ===================  ===================
Net                               C hand    C flow (fF),         C sign-off (fF),
                                  (fF)      coupling part        coupling part
================================  ========  ===================  ===================
``clknet_0_clk``                  79.8      112.8 (45.9)         95.4 (0.0)
``clknet_4_4_0_clk``              236.2     301.9 (73.6)         255.1 (0.0)
``clknet_3_9_0_clk``              201.0     252.6 (59.4)         214.3 (0.0)
``clknet_6_13_0_clk``             40.0      50.2 (4.7)           40.1 (0.0)
``clknet_0_u_merge__0004_``       65.4      100.0 (37.7)         86.1 (0.0)
``clknet_0_hclk``                 59.9      89.7 (38.4)          77.7 (0.05)
``g_lane[0].u_lane._28479_``      2.8       3.3 (0.8)            3.2 (0.3)
``net36724``                      71.4      114.4 (78.1)         118.2 (43.9)
================================  ========  ===================  ===================

The flow-lef capacitance equals the flow's. Sign-off's slow and fast figures
are 1.12 and 0.88 times the nominal, and its resistance is the same at every
corner.

Wire resistance
---------------

The rules file has one width in each ``RESOVER`` table (0.16 um on Metal1,
0.20 um on Metal2 to Metal5), at 0.0006875 and 0.00044 kohm/um, which is
0.110 and 0.088 ohm/sq against the LEF's 0.135 and 0.103. OpenRCX applies
that figure at every width, so a 0.40 um trunk gets the resistance of a
0.20 um wire. The flow's extractor scales the same figure by width. Per um of
wire, after each extraction's own resistance per via has been taken off:

========================  ===================  ===================  ==========
Extraction                ``net36724``,        ``clknet_0_clk``,    Per via
                          Metal4 at 0.20 um    Metal4 at 0.40 um    (ohm)
                          (ohm/um)             (ohm/um)
========================  ===================  ===================  ==========
LEF (hand)                0.515                0.258                20
flow                      0.440                0.220                2
flow-lef                  0.636                0.318                2
sign-off                  0.441                0.442                20
========================  ===================  ===================  ==========

OpenRCX therefore ignores wire width for resistance. A one-off least-squares
fit of every net's resistance to its wire length per layer and its via count
(not part of the script) agrees. It gave sign-off 0.435 to 0.443 ohm/um on
Metal2 to Metal5 and 20.08 ohm per via over 202,072 default-width nets, and
0.437 (Metal4) and 0.441 (Metal5) ohm/um over the 1,068 trunk nets. It gave
the flow 0.437 to 0.440 and 0.220 ohm/um with 2.0 ohm per via. In sign-off's
SPEF, 200,033 of the default-width nets lie within 2.5 ohm of 0.44 ohm/um
and 20 ohm a via, and 189 lie more than 7.5 ohm below it (at most 129 ohm,
on ``net41896``).

The short net is one of these 189. Sign-off's resistors hold 2.1 ohm of wire
for its 30.4 um, and the 28.6 um Metal4 piece shows up as about 1 ohm in a
21.0 ohm resistor with one via. OpenROAD gives that resistor 32.65 ohm when
it extracts the net alone or with the 51 nets routed next to it, so only the
whole-layout run loses the wire. The cause was not found.

On the trunk, sign-off's wire is 1.7 times the LEF's figure, and on a
default-width wire it is 0.86 times. The flow agrees with the LEF on
``clknet_0_clk`` (219.9 against 220.0 ohm) only by chance. The flow's figure
is 187.9 ohm of wire at 0.22 ohm/um and 32 ohm of vias, where the LEF has
220.0 ohm of wire alone and 320 ohm of vias on top.

The extraction with ``-lef_res`` does not take the LEF's sheet resistance.
Its figures match the platform's wire-estimate values per layer (Metal2 2.535,
Metal3 1.543, Metal4 0.631, Metal5 0.684 ohm/um, 2 ohm a via), scaled by
width, which the flow sets for estimates. On ``clknet_0_clk`` they give 271.6
ohm of wire and 32 ohm of vias, against 303.4 ohm in its SPEF.

Via resistance
--------------

The LEF gives 20 ohm a cut on Via1 to Via4. Sign-off counts 20 ohm for each
via. Its SPEF shows the vias as separate resistors only where a stack stands
at a pin (resistors of exactly 20 or 40 ohm), and folds the others into
the wire pieces next to them. The script counts as via resistance only the
resistors that equal a whole number of the net's vias, within 0.01 ohm,
so its "R via" column understates the vias (100 ohm of 320 on
``clknet_0_clk``). With 20 ohm for every via that the DEF holds, 0.44 ohm/um
reproduces sign-off's totals within 0.5% on six of the eight nets, for
example 912.5 against 916.0 ohm on ``clknet_6_13_0_clk``, where 720 ohm of
the total is in 36 vias. ``clknet_0_hclk`` is 1.6% and the short net 8.5%
below it. The flow's extractors count 2 ohm a via, folded into every piece.

Every via in the layout's signal and clock nets is one of the LEF's
single-cut vias (1,387,323 vias), so per cut and per via are the same on
this layout. A one-off OpenROAD extraction (version 26Q2, the views'
commands) of a small DEF with two-pin nets, each with two Via1, gave 20 ohm
a via for ``Via1_XX``, 10 and 5 ohm for generated arrays of 2 and 4 cuts,
and 20 ohm for the LEF's double-cut ``Via1_DC1L``. OpenRCX divides the cut
resistance by the cuts of a generated via, and takes a LEF via's own
``RESISTANCE``, which is 20 ohm for the LEF's double-cut vias (a copy of the
LEF with 7 ohm there gave 7). The hand figure divides by the cuts in both
cases.

Ground capacitance
------------------

The hand figure is the LEF's isolated-wire model, 0.092 fF/um on Metal4 at
0.20 um and 0.094 at 0.40 um. It has no neighbours, so it is the lowest
figure on every net. Sign-off's trunk nets come 0 to 32% above it, and the
flow's 26 to 53%. On the signal nets sign-off is 14% and 66% above it,
because a default-width wire has neighbours at the minimum spacing.

Coupling
--------

Sign-off books no coupling on the trunk. On Metal1 to Metal5 the rules give
coupling only to a neighbour closer than 0.42 um (Metal4 over Metal3: 0.118
fF/um at 0.21 um, nothing at 0.42 um and beyond), and ``clock_trunk`` keeps
every neighbour at least 0.42 um away, so the whole of a trunk net's
capacitance is ground. A one-off count
over the 1,068 trunk nets found 0.2% of their capacitance in coupling in
sign-off's SPEF (510 nets with none) and 24% in the flow's. On a sample of
3,000 signal nets the coupling part was 25% in sign-off's and 48% in the
flow's. A crosstalk analysis on sign-off's SPEF will therefore find no
aggressor on a trunk net.

Views against sign-off
----------------------

The views' SPEF equals sign-off's. The script compared the total capacitance
(after ``*C_UNIT``) and the summed resistance of every net::

   [rc] views-typ / signoff-typ: largest C difference on g_lane[1].u_lane._28001_, largest R difference on none

=========================  =======  ====================  ================  ==========  ==========
Pair                       Nets in  C sum (pF)            R sum (Mohm)      Largest C   Largest R
                           both                                             difference  difference
=========================  =======  ====================  ================  ==========  ==========
views-slow / signoff-slow  205,472  1,259.09 / 1,259.09   31.331 / 31.331   9.2e-06     0
views-typ / signoff-typ    205,472  1,124.19 / 1,124.19   31.331 / 31.331   9.6e-06     0
views-fast / signoff-fast  205,472  989.28 / 989.28       31.331 / 31.331   9.1e-06     0
=========================  =======  ====================  ================  ==========  ==========

The largest C difference is relative, over nets of 0.1 fF or more, and is
the sixth digit of the printed values. A line-by-line comparison of the two
nominal files found 3,346 capacitance values that differ in their last digit
and no other difference. This settles the open question of run record Views,
because the views' trunk resistance is sign-off's.

Checks of the script
--------------------

The script stops with exit 1 on a net that is missing from any input and on
a line of a chosen net that it can't read. It was seen to fail on a net name
that is not there, on a SPEF cut off inside ``clknet_0_clk`` and on one with
a resistor value changed to ``34.4O97``::

   [rc] FAIL: clknet_0_clkx is not in the DEF; clknet_0_clkx is not in flow
   [rc] FAIL: truncated.spef: ends inside net clknet_0_clk
   [rc] FAIL: garbled.spef:8190570: '34.4O97' is not a number

Not checked
-----------

* The hand figures leave out the half-width extensions at the wire ends, the
  router's patches and the via metal, and give no driver-to-load figure.
  OpenRCX counts the extensions, about 0.4 um of wire per piece on the trunk.
* How the flow's extractor treats a via of several cuts was not tried.
* Why the whole-layout OpenRCX run gives 189 default-width nets, the short
  net among them, less wire resistance than their length is open.
* The two signal nets have generated names, so another layout needs its own
  choice of them.
