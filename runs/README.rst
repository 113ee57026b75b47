Runs
====

Each run that decided something has a record here, failed ones too. A figure
elsewhere in the project names the record that gives it.

====================  ==========  ==================================================
Record                Commit      Decided
====================  ==========  ==================================================
First synthesis       76e5a85     Cell count by unit, ``LANES`` stays 4, planned
                                  size corrected to about 160,000 cells
Timing at placement   8700f84     Setup repair before and after legalising;
                                  +0.243 ns at the derated slow corner
Global-route          db6535e     Event buffer on the south edge, fabric pins at
congestion            to 8d25efc  their logic, slivers closed, one tie cell a pin;
                                  overflow from 1,742 tracks to 1
First full pass       8d25efc     Routed GDS, whole sign-off in both modes
                                  (open only on the ``hresetn`` budget), RTL
                                  freeze
Clock trunk check     934b0f8     Pin-access allowance of 0.96 um from the
                                  geometry, trunk spacing measured, bad copies
Closure               33deac7     ECO stage, no global-route overflow, trunk pin
                                  access, SRAM clocks ahead of their read
                                  registers, hold pads; ``SIGNOFF PASS``,
                                  release 1.0
Views                 33deac7     Timing models, abstract and SDC of each corner
                                  and mode, compared with the block's own timing
Chip-top trial        33deac7     The abstract and a stand-in in the notch of a
                                  small chip top
Extraction            33deac7     The flow's, sign-off's and the views'
correlation                       extraction against the LEF, term by term; the
                                  views equal sign-off
Release 1.1           e9fdbff     Region clock roots, sign-off's extraction in
                                  the flow and the checks; ``clk`` skew 0.283 ns
                                  on sign-off's extraction; ``SIGNOFF PASS``,
                                  release 1.1
Release 1.1 slack     e9fdbff     Sign-off's worst 100 setup and hold endpoints
comparison                        against the flow's (generated)
Release 1.2           fa4469a     Spare cell clusters, trunk fences kept across
                                  rounds, metal-only stage and trial change;
                                  ``SIGNOFF PASS``, release 1.2
Release 1.2 margins   fa4469a     Timing on the LEF's resistance and with the
on the LEF's                      PDK's Liberty, every corner and mode
resistance, with the              (generated)
PDK's Liberty
Release 1.2 slack     fa4469a     Sign-off's worst 100 setup and hold endpoints
comparison                        against the flow's (generated)
Release 1.2 nets      fa4469a     The 249 nets that sign-off's extraction reads
that read too little              short of their wire, with their slacks
resistance                        (generated)
Release 1.2 power     f971c61     Sign-off's power on the stream, idle and
                                  whole-run windows by kind of cell and unit
                                  (generated)
Release 1.3           79acd86     Clock gates on every pipeline bank, power on
                                  the stream, feed points at mid-height, pins
                                  of release 1.2; ``SIGNOFF PASS``, release 1.3
Release 1.3 power     79acd86     The same windows on release 1.3 (generated)
Release 1.3 slack     79acd86     Sign-off's worst 100 setup and hold endpoints
comparison                        against the flow's, within 2.6 ps (generated)
Release 1.4           010180c     Fill to the kit's density rules, clock keep-out
                                  of the fill, timing with grounded fill, trial
                                  change with fill, counter reads in the bench;
                                  ``SIGNOFF OPEN`` on the kit deck's density items
Release 1.4 slack     010180c     Sign-off's worst 100 endpoints without fill,
with fill                         timed with the fill grounded (generated)
Release 1.4 margins   010180c     The two margin analyses and the nets that read
and nets                          too little resistance, on the filled layout
                                  (generated)
Release 1.5           81281d2     Table macro pins only at clk edges across a
                                  core reset, lane depth assertion after short
                                  resets, new layout, trunk fences over both
                                  tracks; ``SIGNOFF OPEN`` on the density items
Release 1.5 slack     81281d2     Sign-off's worst 100 setup and hold endpoints
comparison                        against the flow's (generated)
Release 1.6           6496075     Fill cut back to the kit's filler width across
                                  corners, the kit's maximal deck on the fill
                                  and on cuts; ``SIGNOFF OPEN`` on the density
                                  items
====================  ==========  ==================================================

Run table
---------

Each run with a record, with the figures of its last stage. Setup and hold
are at the derated slow corner and the fast corner, from sign-off where it
ran and from the flow otherwise. Area is the placed standard-cell area
without fill, from sign-off's ``cell_area_um2`` where it ran.

=========================  ==========  ==============  =========  ========  =========  ========  =======  =========
Run                        Commit      Stage reached   Setup WNS  TNS       Hold WNS   GR        DRC      Cell area
                                                       (ns)       (ns)      (ns)       overflow           (mm2)
=========================  ==========  ==============  =========  ========  =========  ========  =======  =========
First synthesis            76e5a85     Synthesis       +0.14 (1)  0         not timed  n/a       n/a      2.520 (2)
Placement, no repair       8700f84     Placement       -2.756     -145.5    -0.626     n/a       n/a      not kept
Placement, repair before   8700f84     Placement       -0.605     -3.7      -0.643     n/a       n/a      not kept
legalising
Placement, repair before   8700f84     Placement       +0.243     0         -0.643     n/a       n/a      not kept
and after
Congestion A               db6535e     Global route    -0.422     not kept  not kept   1,432     2 to     not kept
                                                                                                 13 (3)
Congestion B               db6535e to  Global route    -0.875     not kept  not kept   1,742     n/a      not kept
                           8d25efc
Congestion C               same        Detailed route  +0.217     not kept  not kept   518       2 to     not kept
                                                                                                 13 (3)
Congestion D               same        Detailed route  +0.193     not kept  not kept   525       2 to     not kept
                                                                                                 13 (3)
Congestion E               same        Detailed route  not kept   not kept  not kept   199       6 to 9   not kept
Congestion F               same        Detailed route  not kept   not kept  not kept   107 to    0 (4)    not kept
                                                                                       289
First full pass (G)        8d25efc     Sign-off        +0.062     0         +0.060     1         0        3.234
Closure, ECO stage and     4a25f63     Sign-off        +0.103     0         +0.080     0         0        3.233
blockages (``--release``)
Closure, SRAM clocks and   9bd0054     Sign-off,       not kept   not kept  -0.002     0         not run  not kept
Metal3 at 30%                          stopped at
                                       ``slack``
Closure, hold pads         33deac7     Sign-off        +0.281     0         +0.031     0         0        3.247
(``--record``)
Release 1.1                e9fdbff     Sign-off        +0.300     0         +0.080     0         0        3.231
(``--record``)
Release 1.2                fa4469a     Sign-off        +0.345     0         +0.076     0         0        3.279
(``--record``)
Release 1.3, 60 um leaf    5f9d007     Sign-off,       +0.240     0         +0.078     0         0        not kept
clusters (5)                           slack only
Release 1.3 (``--record``  79acd86     Sign-off        +0.280     0         +0.059     0         0        3.269
from a clean checkout)
Release 1.4 (``--record``  010180c     Sign-off,       +0.280     0         +0.059     0         0        3.269
from a clean checkout)                 open on
                                       density (6)
Release 1.6 (``--record``  6496075     Sign-off,       +0.415     0         +0.055     0         0        3.280
from a clean checkout)                 open on
                                       density (6)
=========================  ==========  ==============  =========  ========  =========  ========  =======  =========

(1) The layout-aware estimate of synthesis. (2) Synthesized, before the scan
swap. (3) Router markers of runs A, C and D together. (4) Once the
east-facing event-buffer macros were mirrored and put on the track grid.
(5) The first gated layout, with the ECO stage's change to the port budgets
not yet committed. Sign-off's slack, electrical and clock checks only, and its
power check, which read 344.4 mW on the stream, over the limit of 330 mW.
(6) The kit deck's density items that ``signoff/pending`` lists as its
faults, on the filled GDS.
