Power by group
==============

The top draws 100.87 mW in the release run of 5dce4f4 (``make signoff``
from a clean checkout, ``runs/release_1_0.rst``), with the eight
partitions counted. Of this, 16.00 mW is the bank figure of the
specification's limits and 84.87 mW comes from Liberty and the workload's
activity. The sign-off power step ran the workload ``test=workload,phy_clocks=8``
on the final netlists in the functional mode at TT, with the parasitics of
the final layouts and core_clk at 1.0625 GHz.

We split the figure with ``make power-record`` (``flow/scripts/power_record.py``),
which reads the power output of both levels' sign-off runs and the banks'
Liberty view. The release run gives:

.. code-block:: text

   make power-record POWER_TOP=<release build>/signoff/fra_top POWER_PHY=<release build>/signoff/fra_phy

==================================================  =========  ===========  ============  ==========  ========
group                                               instances  internal mW  switching mW  leakage mW  total mW
==================================================  =========  ===========  ============  ==========  ========
banks, clock pins (rclk, wclk)                              8       45.730         0.000       0.000    45.730
banks, other pins and leakage                               8        0.033         0.212       1.031     1.276
fra_phy, one copy, clock                                  125        0.192         0.351       0.000     0.543
fra_phy, one copy, registers                             2296        1.139         0.050       0.001     1.190
fra_phy, one copy, logic                                 7403        0.179         0.372       0.002     0.553
fra_phy, one copy, all                                   9824        1.510         0.772       0.003     2.286
fra_phy x8, clock                                        1000        1.539         2.807       0.000     4.347
fra_phy x8, registers                                   18368        9.110         0.397       0.010     9.517
fra_phy x8, logic                                       59224        1.432         2.973       0.015     4.421
fra_phy x8, all                                         78592       12.081         6.177       0.026    18.285
top cells, clock buffers and inverters                   1755        2.040         3.718       0.004     5.762
top cells, clock gates                                    348        0.158         0.010       0.000     0.169
top cells, clock muxes and other                            2        0.002         0.001       0.000     0.003
top cells, clock                                         2105        2.201         3.730       0.004     5.934
top cells, registers                                    12496        7.212         0.280       0.005     7.497
top cells, logic                                        67696        1.914         4.129       0.102     6.145
top cells, all                                          82297       11.327         8.138       0.111    19.576
measured, Liberty and activity                                                                          84.867
budget beyond Liberty (2.0 mW a fakeregfile_64x64)          8                                           16.000
total as signed off                                                                                    100.867
==================================================  =========  ===========  ============  ==========  ========

Counted by group over both levels, the clock takes two thirds of the
measured power, and most of it is the banks' clock pins:

=================================  ======  =============
group, partitions counted              mW  % of measured
=================================  ======  =============
clock, banks' clock pins included  56.011           66.0
registers                          17.014           20.0
logic                              10.566           12.5
banks, other pins and leakage       1.276            1.5
measured                           84.867          100.0
=================================  ======  =============

Instance counts leave out fill, decap and tap cells, which draw nothing.
Leakage is small everywhere except in the banks. The top's cells leak
0.11 mW, and the 1.14 mW of leakage in the sign-off report is mostly the
banks' 1.03 mW.

Method
------

The sign-off power step lists every instance of a level with its internal,
switching and leakage power, and its clock run lists the instances that
drive a clock and the registers. We take an instance that drives a clock
as clock, then a register as registers, and the rest as logic. Clock
cells are split by kind: ICG cells are clock gates, buffers and inverters
are the tree, and the two AO22 cells of the core and register clock muxes
are the rest.

Each bank has a single total in that list. We take its clock pins' part
from the bank's Liberty view (``fakeregfile_64x64.lib`` of the flow's
ASAP7 platform), which gives rclk and wclk 1.345 pJ on every rising and
every falling edge, whatever the slew. The toggle rate of each pin is the
one the power step was annotated with, in ``activity/activity.tcl`` of the
top's sign-off output. Every bank's rclk and wclk toggle 2.125e9 times a
second, both edges of the 1.0625 GHz core clock, since neither clock is
gated. A bank thus draws 2 x 2.125e9 x 1.345 pJ = 5.716 mW at its clock
pins, out of its 5.85 to 5.90 mW, and the eight banks 45.73 mW. The
remaining 1.28 mW is the banks' other pins, the switching of the nets at
their pins and their leakage.

The top's list gives each partition no power. The sign-off counts every
copy at the total of the partition's own run, in which ``u_phy0`` is the
measured copy (2.286 mW), so we split that run in the same way and count
it eight times. Differences between the lanes are therefore not in the
figure.

The limits give each bank 2.0 mW (``[power] macro_mw``), which the
sign-off adds to the bank's Liberty power. These 16.0 mW are the budget
that the specification's IR drop counts for the banks, not a measured
figure, so the measured power is the 84.87 mW above it. The figures of
the banks rest on their typical-only view and are estimates.

The script fails, with a message and a non-zero exit, when an input file,
a column, a group list, a pin's activity or a Liberty table is missing, or
a line cannot be read. The rows must add up to the sign-off report's
total and macro power, the partition's rows to its run's total, and every
instance of the clock run must be in the power list. We saw it fail on
copies of the release output:

* instances.tsv cut to its first 7 MB: ``instances.tsv:121220: 4 fields, 6 expected``
* instances.tsv cut after 100,000 lines: ``2105 clock instances not in the table, such as bank_clock_buffer_0``
* one block of logic rows (``_0743*``) taken out: ``the breakdown gives 100.8574 mW, the report 100.8668 mW``
* the ``leakage_w`` column renamed: ``no column leakage_w``
* bank 3's wclk line taken out of the activity: ``no activity for u_queue.g_bank[3].u_bank.u_macro.wclk``
* the Liberty view cut after its header: ``ends inside a group``

With ``POWER_BEFORE`` set to the sign-off folder of an earlier run, which
holds both levels, the target compares the two by group (``POWER_AFTER``
defaults to ``build/signoff``). The release's ``--release`` runs of the
same checkout against its ``make signoff`` runs differ by 0.000 mW in
every group.

Gains
-----

Each later step that changes power adds a row here with its run and its
change by group against the release run above, from ``make power-record
POWER_BEFORE=...``.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - change by group (mW)
     - total measured (mW)
   * - release 1.0
     - release run of 5dce4f4, ``make signoff``
     - none
     - 84.87
   * - bank port clock gates (release 1.1 attempt)
     - ``make signoff`` from a clean clone of 83d6520
     - banks' clock pins -34.38, partitions -0.12, top cells +0.30 (clock +0.15, logic +0.16)
     - 50.67
   * - release 1.1
     - release run of f0359c4, ``make signoff SIGNOFF_ARGS=--record``
     - banks' clock pins -34.38, partitions -0.12, top cells +0.36 (clock +0.63, logic -0.28)
     - 50.73

The gated bank ports took the top from 100.87 mW to 66.67 mW, the bank
figure of the limits included, inside the 75 mW target. The banks' clock
pins fell from 45.73 mW to 11.35 mW, which matches the 11.4 mW that the
enable counts of ``make bank-rates`` gave beforehand. That run did not sign
off the top (``runs/release_1_1.rst``), so the figure is not released.

.. code-block:: text

   make power-record POWER_BEFORE=<release 1.0 build>/signoff POWER_AFTER=<83d6520 build>/signoff

   group                           before mW  after mW  change mW
   total as signed off               100.867    66.668    -34.199
   budget beyond Liberty              16.000    16.000     +0.000
   measured                           84.867    50.668    -34.199
   banks, clock pins                  45.730    11.354    -34.375
   banks, other pins and leakage       1.276     1.270     -0.006
   fra_phy, all copies                18.285    18.167     -0.118
   top cells                          19.576    19.877     +0.300

Release 1.1
-----------

The top draws 66.73 mW in the release run of f0359c4 (``make signoff
SIGNOFF_ARGS="--record -j 8"`` from a clean checkout,
``runs/release_1_1.rst``), with the eight partitions counted, 16.00 mW of
it the bank figure of the limits. Against release 1.0, from ``make
power-record`` on that build:

.. code-block:: text

   make power-record POWER_BEFORE=<release 1.0 build>/signoff POWER_AFTER=<release 1.1 build>/signoff

   ==============================  =========  ========  =========
   group                           before mW  after mW  change mW
   ==============================  =========  ========  =========
   total as signed off               100.867    66.730    -34.137
   budget beyond Liberty              16.000    16.000     +0.000
   measured                           84.867    50.730    -34.137
   banks, clock pins                  45.730    11.354    -34.375
   banks, other pins and leakage       1.276     1.275     -0.001
   fra_phy, all copies                18.285    18.167     -0.118
   fra_phy, all copies, clock          4.347     4.504     +0.157
   fra_phy, all copies, registers      9.517     9.496     -0.021
   fra_phy, all copies, logic          4.421     4.167     -0.254
   top cells                          19.576    19.934     +0.358
   top cells, clock                    5.934     6.567     +0.632
   top cells, registers                7.497     7.499     +0.002
   top cells, logic                    6.145     5.869     -0.277
   top cells, leakage                  0.111     0.114     +0.003
   ==============================  =========  ========  =========

The banks' clock pins account for the whole fall: their gates pass only
the edges of cycles that read or write. The top's clock cells draw
0.63 mW more: its clock buffers and inverters 0.56 mW more although there
are fewer of them (1,489 against 1,755), and its clock gates 0.07 mW more
(364 against 348, the bank port gates among them). The top's logic draws
0.28 mW less. In the partitions the clock draws 0.16 mW more over the
eight copies (113 clock cells a copy against 125), and the logic 0.25 mW
less (7,190 logic cells a copy against 7,403, with 171 hold buffers a
copy against 370).

The split of the release 1.1 run alone (``make power-record`` on that
build):

.. code-block:: text

   fra_top with 8 x fra_phy and 8 x fakeregfile_64x64

   ==================================================  =========  ===========  ============  ==========  ========
   group                                               instances  internal mW  switching mW  leakage mW  total mW
   ==================================================  =========  ===========  ============  ==========  ========
   banks, clock pins (rclk, wclk)                              8       11.354         0.000       0.000    11.354
   banks, other pins and leakage                               8        0.033         0.211       1.031     1.275
   fra_phy, one copy, clock                                  113        0.202         0.361       0.000     0.563
   fra_phy, one copy, registers                             2296        1.138         0.048       0.001     1.187
   fra_phy, one copy, logic                                 7190        0.152         0.368       0.001     0.521
   fra_phy, one copy, all                                   9599        1.492         0.776       0.003     2.271
   fra_phy x8, clock                                         904        1.616         2.887       0.000     4.504
   fra_phy x8, registers                                   18368        9.104         0.382       0.010     9.496
   fra_phy x8, logic                                       57520        1.216         2.942       0.010     4.167
   fra_phy x8, all                                         76792       11.936         6.211       0.020    18.167
   top cells, clock buffers and inverters                   1489        2.612         3.707       0.000     6.320
   top cells, clock gates                                    364        0.174         0.068       0.000     0.243
   top cells, clock muxes and other                            2        0.002         0.002       0.000     0.004
   top cells, clock                                         1855        2.788         3.778       0.001     6.567
   top cells, registers                                    12496        7.216         0.278       0.005     7.499
   top cells, logic                                        65054        1.721         4.039       0.109     5.869
   top cells, all                                          79405       11.726         8.095       0.114    19.934
   measured, Liberty and activity                                                                          50.730
   budget beyond Liberty (2.0 mW a fakeregfile_64x64)          8                                           16.000
   total as signed off                                                                                     66.730
   ==================================================  =========  ===========  ============  ==========  ========

   =================================  ======  =============
   group, partitions counted              mW  % of measured
   =================================  ======  =============
   clock, banks' clock pins included  22.425           44.2
   registers                          16.995           33.5
   logic                              10.036           19.8
   banks, other pins and leakage       1.275            2.5
   measured                           50.730          100.0
   =================================  ======  =============

   fakeregfile_64x64 rclk: 1.345 pJ a rising edge, 1.345 pJ a falling edge
   fakeregfile_64x64 wclk: 1.345 pJ a rising edge, 1.345 pJ a falling edge
   clock pin activity: 0.23774 to 0.81413 G edges/s, each edge at the energy above
   u_queue.g_bank[0].u_bank.u_macro: clock pins 2.1880 mW of 2.3580 mW
   u_queue.g_bank[1].u_bank.u_macro: clock pins 1.9857 mW of 2.1572 mW
   u_queue.g_bank[2].u_bank.u_macro: clock pins 1.7390 mW of 1.9088 mW
   u_queue.g_bank[3].u_bank.u_macro: clock pins 1.5310 mW of 1.7082 mW
   u_queue.g_bank[4].u_bank.u_macro: clock pins 1.3102 mW of 1.4790 mW
   u_queue.g_bank[5].u_bank.u_macro: clock pins 1.1003 mW of 1.2477 mW
   u_queue.g_bank[6].u_bank.u_macro: clock pins 0.8584 mW of 0.9929 mW
   u_queue.g_bank[7].u_bank.u_macro: clock pins 0.6416 mW of 0.7772 mW
