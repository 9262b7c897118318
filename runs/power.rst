Power of release 2.0's routed block
===================================

Release 2.1 starts from a power table of the block as it is (the architecture plan,
section Release 2.1: clock tree and power, Direction). ``make power-report`` gives that
table for the routed block of run 33, the layout of commit ``949942f`` (final DEF
sha256 ``487d1991cc0b...``), from the sustained workload's activity at the typical
corner. Its total is 62.062 mW against sign-off's 62.224 mW for the same layout, 0.26 %
lower.

How the table is made
---------------------

* The locked bench runs ``+test=workload`` on the routed netlist of ``make
  final-netlist`` in the simulator (``make power-activity``). The cells are zero-delay
  models written from the typical Liberty by ``scripts/liberty_models.py``, the SRAMs
  are the kit's models, ``clk_core`` runs at 8.51 ns and ``clk_in`` at 12.5 ns. The run
  passes (``BENCH PASS``, 41,016 ``clk_core`` cycles, dwell 38,544 cycles) and lasts
  349,047 ns, the length of sign-off's workload. Every pin's activity goes to a SAIF
  file through ``tests/power/power_bench.sv``.
* ``flow/power.tcl`` reads the final DEF in OpenROAD with the typical Liberty of the
  cells and of both SRAMs, ``constraints/func.sdc`` with propagated clocks, the typical
  SPEF of ``make parasitics`` and the SAIF, and writes the power of every instance and
  the activity of every pin.
* ``scripts/power_report.py`` sums them into ``build/power/power_report.txt``.

The classes are:

* clock tree: every buffer and inverter reached from the ``clk_core`` and ``clk_in``
  ports through buffers and clock gates, with the channel mouth buffers and the macro
  clock stages (2,320 cells),
* clock gates: the ``sg13g2_slgcp_1`` cells (335),
* flops, and macros (the nine SRAMs),
* logic: everything else, with the repair, hold, reset tree and scan enable tree
  buffers, ties, antenna cells and the 166,812 fill cells, which take no power.

Leakage is a column of its own. Flops, gates and macros belong to the unit in the first
part of their name, and the reset synchronisers to the top level. A logic cell whose name
lost its hierarchy goes with the register inputs nearest to it in its fanout, by
majority, as in ``make area-report``. A clock tree cell is shared among the units of the
flops and macro clock pins below it, in proportion to their number. A gate's duty is the
share of its clock's cycles that it passes, taken from the transitions of its ``GCLK``
pin.

The script fails when an input is missing, when a line of the power or activity tables
cannot be parsed, when more than 5 % of the pins have no activity from the workload,
when an instance's internal, switching and leakage power do not add up to its total,
when the instances, classes or units do not add up to the power run's total, or when
the total is more than 1 % from sign-off's ``power_mw`` in ``runs/signoff.csv`` (or in
a sign-off ``report.json`` given as ``POWER_SIGNOFF_REPORT``).

Results
-------

By class, in mW:

===========  =======  ========  =========  =======  ======  =====
Class        Cells    Internal  Switching  Leakage  Total   Share
===========  =======  ========  =========  =======  ======  =====
clock tree   2,320    4.832     5.450      0.001    10.284  16.6%
clock gates  335      0.614     0.016      0.000    0.629   1.0%
flops        8,990    21.987    1.789      0.006    23.782  38.3%
logic        250,175  7.269     18.027     0.012    25.307  40.8%
macros       9        2.056     0.000      0.003    2.059   3.3%
total        261,829  36.758    25.281     0.023    62.062
===========  =======  ========  =========  =======  ======  =====

The clock network is 10.91 mW. The 1,795 leaf cells of the tree, which drive the clock
pins of flops and macros, take 5.09 mW of it.

By unit, in mW:

==========  ==========  =====  ======  ======  ======  =======  ======
Unit        Clock tree  Gates  Flops   Logic   Macros  Leakage  Total
==========  ==========  =====  ======  ======  ======  =======  ======
u_engine    4.667       0.145  15.836  23.455          0.013    44.103
u_scan      2.295       0.004  4.384   1.088           0.002    7.771
u_bank0     0.447              0.697   0.159   0.479   0.001    1.781
u_bank1     0.384              0.692   0.168   0.479   0.001    1.722
u_bank2     0.435              0.727   0.166   0.536   0.001    1.863
u_bank3     0.368              0.724   0.136   0.534   0.001    1.761
u_exponent  0.879       0.450  0.031   0.004           0.002    1.363
u_fifo      0.159       0.010  0.229   0.018           0.001    0.416
u_parser    0.054       0.002  0.106   0.039                    0.202
u_config    0.046       0.012  0.013   0.025                    0.096
u_output    0.025       0.004  0.020   0.003                    0.051
u_steering  0.230       0.002  0.307   0.047   0.031            0.617
top level   0.296              0.017                            0.314
total       10.284      0.629  23.782  25.307  2.059   0.023    62.062
==========  ==========  =====  ======  ======  ======  =======  ======

Leakage is included in the other columns and shown apart. Free-running flops, with no
clock gate ahead of them, and their share of the clock tree (each tree cell shared by
the flops and macro clock pins below it):

==========  =====  ========  =======  =====================
Unit        Flops  Flops mW  Tree mW  Q transitions a cycle
==========  =====  ========  =======  =====================
u_engine    1,405  9.930     3.393    0.301
u_scan      958    4.224     2.230    0.005
u_bank0..3  608    2.840     1.575    0.080
u_steering  72     0.295     0.206    0.035
u_fifo      37     0.135     0.110    0.012
others      25     0.119     0.094
total       3,105  17.543    7.608
==========  =====  ========  =======  =====================

Clock gates by unit. The power behind a gate is that of its flops and the tree cells
between them and the gate:

==========  =====  =========  ========  ==========  =====  ==========  =========  ===========
Unit        Gates  Mean duty  Max duty  Never open  Flops  Tree cells  Gates mW   Behind mW
==========  =====  =========  ========  ==========  =====  ==========  =========  ===========
u_engine    58     0.077      0.215     0           3,439  1,038       0.145      6.750
u_scan      2      0.019      0.019     0           256    68          0.004      0.175
u_exponent  256    0.0001     0.0004    207         1,280  231         0.450      0.009
u_fifo      8      0.011      0.011     0           520    175         0.010      0.108
u_parser    1      0.057      0.057     0           75     23          0.002      0.054
u_config    7      0.0001     0.0004    0           121    35          0.012      0.008
u_output    2      0.009      0.009     0           130    29          0.004      0.012
u_steering  1      0.002      0.002     0           64     11          0.002      0.012
==========  =====  =========  ========  ==========  =====  ==========  =========  ===========

The gates with most power behind them are all in the engine. The hold word gate
(``u_engine.u_hold_gate``, duty 0.150, 263 flops, 58 tree cells) leads with 0.51 mW,
followed by the 16 lane accumulator slot gates (duty 0.150, 72 flops each, 0.24 to
0.27 mW each) and the k prime, diagonal and k-hat gates (duty 0.019, 96 to 128 flops,
0.12 to 0.30 mW). The report lists all 335.

What the table shows for the release:

* The free-running flops take 17.5 mW, and the tree cells that clock them 7.6 mW more.
  The 958 of the steering scan change state 0.005 times a cycle and take 6.5 mW with
  their tree, about 6.7 uW a flop. The 1,405 of the engine take 13.3 mW.
* The exponent store's 256 row gates are shut in almost every cycle, so its flops take
  0.03 mW, but the gates themselves (0.45 mW) and the tree that feeds them (0.88 mW)
  still run at the full clock rate.
* 17 clock tree cells drive no clock pin (0.26 mW). Eight channel mouth buffers
  (``sg13g2_buf_16``, for example ``clknet_leaf_178_clk_core_mouth256553``) drive nets
  that have no load in the final DEF, the eight leaf buffers ahead of them drive only
  those, and ``clkbuf_leaf_405_clk_core`` has no load.

Against sign-off
----------------

A run of sign-off's power check alone on the same layout gives 62.224 mW, with
sequential 23.905, combinational 25.323, clock 10.913 and macros 2.082 mW. report_power
in our run gives 23.782, 25.307, 10.913 and 2.059 mW. Compared instance by instance,
most of the 0.16 mW lies in the steering store's read data register (0.039 mW), the
steering scan's registers (about 0.07 mW) and the nine SRAMs (0.023 mW). OpenROAD
leaves the 576 read data pins of the SRAMs (``A_DOUT``) without activity, even when
``set_power_activity`` names them, and with them the 582 inputs that they drive. These
1,158 pins are 0.36 % of the 325,823, and the switching of their nets is missing from
the total.

The router's own power engine, given the same script and inputs, read 54.01 mW with
the same activity on every pin, because it gave the flops 7.97 mW less internal power.
That is 13 % under sign-off, so the open OpenROAD runs this step (``tools/README.rst``).

Run time and fault run
----------------------

With four threads: the simulator built the netlist in 4 s and ran the workload in
236 s on one thread. The power run took 46 to 81 s and the table 10 to 15 s, as the
load of the machine varied. ``make power-report`` took 59 to 99 s with the activity
kept, since writing the final netlist comes first, and takes about 4 minutes more when
the activity is made anew.

``make power-report-fault`` reruns the report and then gives the script three bad
inputs, each of which it refuses with exit 1::

    FAIL power_report: the activity file misses 52891 of 325823 pins (16.2%, at most 5%): saif 268063, propagated 50731, clock 4869, unknown 1158, input 1002
    FAIL power_report: build/power/fault/tampered.tsv: u_exponent.g_row[0].row[0]$_DFF_PP0_: internal, switching and leakage add up to 1.506222e-08 W, not its total 3.012440e-08 W
    FAIL power_report: the total, 62.062 mW, is -2.22% from sign-off's 63.468 mW
    power-report-fault: the report refused all three bad inputs

The first is the workload's activity without the scopes of the flops, the second the
power table with one flop's total doubled, the third a copy of ``runs/signoff.csv`` with
``power_mw`` 2 % higher. A missing input and an unparsed line were tried by hand and
refused (``no file build/power/missing.tsv``, ``garbage.tsv:1001: cannot parse
'garbage line'``).

Release 2.1
-----------

The coarse clock gates of release 2.1 were set where this table showed large idle groups
(``doc/clock_gating.rst``): the steering scan's 958 free flops and their tree (6.5 mW at
0.005 transitions a cycle), the exponent store's 256 row gates and the tree feeding them
(1.3 mW), and the state banks' command, address and write registers. ``make
power-report`` on the routed block of run 43 (``layout_2_1.rst``) reads 55.870 mW, 0.23 %
under that layout's sign-off power check (56.001 mW, clock network 8.584 mW)::

    class         cells  internal  switching   leakage     total   share
    clock tree     2457     4.121      4.267     0.001     8.389   15.0%
    clock gates     341     0.191      0.023     0.000     0.214    0.4%
    flops          8991    18.657      1.684     0.006    20.347   36.4%
    logic        251937     7.153     17.888     0.012    25.053   44.8%
    macros            9     1.864      0.000     0.003     1.867    3.3%
    total        263735    31.985     23.862     0.023    55.870  100.0%

=====================================  ============  ============
Group (mW)                             Release 2.0   Release 2.1
=====================================  ============  ============
all                                    62.062        55.870
clock tree and gates                   10.913        8.603
flops                                  23.782        20.347
steering scan, all classes             7.771         3.863
exponent store, all classes            1.363         0.116
state banks, all classes               7.127         6.200
=====================================  ============  ============

The scan's coarse gate passes the clock in 37.7 % of the cycles of the workload and the
banks' gates in 48.4 %, so the banks save less than the scan. The update engine (44.0 mW)
is untouched; its 1,405 free flops switch 0.30 times a cycle. The report's check against
``runs/signoff.csv`` fails on this layout until the release's own sign-off record replaces
release 2.0's row there.

Not checked
-----------

* The activity comes from one random start (seed 1) and no cell delays, so glitches are
  not counted.
* The SRAM read data pins carry no activity, as above.
* In a fresh clone, the first ``make layout`` ran every flow stage again rather than
  keeping the copied release build, since the stage keys hold the absolute path of the
  layout tool's settings file. The rerun gave the same final DEF (sha256
  ``487d1991cc0b...``), and every later call kept all stages.
