Runs 44 to 63: the layout of release 2.2
========================================

Release 2.2 puts spare groups into release 2.1's outline, moves the scan's fine clock
gates to the free-running clock, and fixes the tree where release 2.1's review found it
weak. Every run went from its first changed stage through routing, the ECO and
extraction at 8 threads. Tree figures are from ``make clock-report`` on the extracted
block (skew over register clock pins, slow corner unless marked); cells are final cells
other than spares from ``make cell-growth``.

Spares and the fine gates
-------------------------

Run 44 added 157 groups (2,669 cells) on release 2.1's netlist. Its tree gave 0.410 /
0.168 ns of skew, 9 to 11 levels and a mean insertion of 2.067 ns: 314 spare flops
spread over the die add about 100 leaves that drive spares alone. Run 45 took the RTL
with the fine gates moved. Its placement split the input FIFO between the west edge and
the foot of the spine, which doubled the ``clk_in`` tree's wire (36,453 um against 19,528
um in run 43, 9 to 10 levels), and its ``clk_core`` tree reached 14 levels. The first
netlist of run 44 had been written from the old RTL, since synthesis started before the
RTL change and make went by dates; the change was made again from the edited file.

Placement held where release 2.1 had it
---------------------------------------

Run 46 holds the FIFO, the parser and configuration registers and the output stream in
regions where release 2.1's placement had put them, and the drive-2 spare groups stand
on those regions. Run 47, the same with the spare clock vote taken per group, put the
exponent store at the top of the spine: its two-gate branch ran 1,600 um from the
``clk_core`` pin on the south edge to 13 levels. Run 48 holds the exponent store at the
foot of the spine, beside the pin, and met every tree target but insertion (0.299 /
0.128 ns, 9 to 11 levels), but ended at 100,133 final cells: the setup repair rebuilt
4,691 cones where run 43 rebuilt 2,281, from a placement that started with a better WNS
(-1.615 against -1.719 ns). Its FIFO read side also stood 252 um from the drive-2 groups,
so run 49 holds the FIFO's ``clk_core`` registers in a region of their own facing the
parser. Run 49 has 98,088 final cells.

The steering macro's clock
--------------------------

In runs 46, 49 and 51 the steering macro's clock came out 0.045 to 0.200 ns after its
earliest read register, although the tree stage aimed it 0.042 to 0.116 ns ahead. Its 64
read registers stand in a strip 784 um long over the macro and hang on leaves whose
routed clocks came out about 0.11 ns earlier than their placed estimate. The fixes:

* registers near the pin on the read registers' branch offer their taps too (run 50),
* a tap less than 0.06 ns ahead, or far, is taken only where nothing lies in the band
  (runs 51 and 55); in run 51 the chosen tap stood in bank 3's channel, 433 um from the
  pin in a straight line and 1,299 um through the channel's mouth,
* a tap across a channel mouth counts as far (run 54),
* the ECO moves a pin that is still late up its tap's branch, by the arrivals at the taps
  on the extracted layout (run 55: from +0.105 ns to 0.187 ns ahead at the slow corner and
  0.078 ns at the fast one).

Runs 52 to 54 changed nothing in the routed result: the ECO's first estimate put the
branch above 0.25 ns ahead, and a far tap still scored best while every near one was
penalised as well.

Tree nets and depth
-------------------

Run 56 takes in the fix of the clock slew finding (``runs/clock_slew.rst``): the bank
macros' clock pins join their channel's branch, their dead leaves are removed, and the
builder holds a slew limit of 0.17 ns. Skew fell to 0.248 / 0.112 ns, but the bank
registers sat 12 levels deep: from the ``clk_core`` pin on the south edge the trunk to the
top banks took three repeaters of fanout 1 at the 600 um buffer distance, then the mouth
buffer, the bank's coarse gate and two levels under it. With the builder keeping its own
slew limit, the distance only bounds the trunk's wires. At 900 um (run 57) the tree had 8
to 10 levels but 0.371 ns of skew; at 750 um (run 58) 10 to 11 levels and 0.293 ns.

Slew in every mode
------------------

The slew report now reads every mode at every corner, and it found three kinds of net
over the 0.85 ns data bar that the flow's own repairs, timed in ``func`` with
``scan_en`` held, had not seen or had made:

* The ECO's slew split put its buffer at the centre of the far loads, so for one far load
  the whole wire stayed ahead of it (run 58, 0.896 ns). The buffer now stands halfway
  along a path that crosses no macro (runs 59 and 62); halfway in a straight line it
  landed on bank 0's macro once (run 61).
* Reset and scan-enable tree nets from outside a bank channel to repeaters inside it are
  routed round through the mouth: 0.993 ns in ``capture`` in run 59, where ``scan_en`` is
  timed, and 1.014 ns on a reset net in run 60. Such pins now get a buffer of their own
  at the mouth when the trees are built (59 buffers) and again once every tree cell is
  legal (79 buffers), since legalization moves repeaters across a channel's edge.

Figures
-------

============================  =======  =======  =======  =======  =======  =======  =======
Figure                        Run 43   Run 48   Run 56   Run 58   Run 60   Run 61   Run 62
============================  =======  =======  =======  =======  =======  =======  =======
skew, slow (ns)               0.310    0.299    0.248    0.293    0.311    0.256    0.258
skew, fast (ns)               0.120    0.128    0.112    0.124    0.125    0.114    0.115
levels                        9-11     9-11     10-12    10-11    9-11     9-11     9-11
mean insertion, slow (ns)     1.914    2.085    1.953    1.985    1.981    1.984    1.984
setup, slow, func (ns)        +0.092   +0.124   n/r      +0.117   +0.155   +0.304   +0.303
hold, fast (ns)               +0.066   +0.087   n/r      +0.064   +0.075   +0.081   +0.081
worst data slew, slow (ns)    0.839    n/r      n/r      0.896    1.014    1.012    0.835
final cells, no spares        96,905   100,133  n/r      98,113   96,673   97,480   97,480
============================  =======  =======  =======  =======  =======  =======  =======

"n/r" marks a figure not read on that run. Run 43's slew is ``func`` at the slow corner
only, as the report then read; the others are the worst over every mode. Run 62 is the
release layout of release 2.2; its sign-off figures are in ``runs/release.rst``.

Power
-----

Sign-off's power check on run 62 reads 60.9 mW against the target of 60.0 mW, and a
clock network of 9.93 mW against 9.5 mW. The spare flops take 1.61 mW on their own clock
pins (318 flops of about 5.1 uW each), and the 91 leaf buffers that drive spares alone
0.49 mW. Run 63, made after the release build, keeps the spare flops out of the tree
builder and hangs each on the nearest leaf of its domain with room once the tree is
built. Its power check reads 60.07 mW with a clock network of 9.41 mW, and the tree has 8
to 10 levels and 1.910 ns of mean insertion, but 0.363 / 0.212 ns of skew: the spares'
load moves the leaves they join, and the fast-corner skew target, met in run 62, is lost.
It was not taken into the release. A clock gate ahead of each group's two flops, with its
enable tied low, would take most of the spares' 1.61 mW and add about 0.28 mW of clock
gates; it was not tried.

Not done
--------

* The mean insertion stays above 1.745 ns in every run. The spares add about 300 sinks
  and 100 leaves spread over the die, and the exponent store and bank branches sit two
  gates deep.
* The runs between 49 and 55 were judged on the steering macro's clock alone; their
  other figures were not all read.
