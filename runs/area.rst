Standard-cell area by unit
==========================

Release 1.1 synthesizes to 87,900 standard cells and 1,273,824 um2 at the slow corner,
beside nine macros of 1,251,308 um2. Release 2.0 must bring the cells to at most 64,000
and 0.95 mm2 with the function and cycle counts unchanged (architecture plan, section
Release 2.0: area recovery). This record starts that work with where the area of
release 1.1 is, and will take the figures of each later step.

The run
-------

The netlist is our own synthesis of commit ``f0b5739`` (release 1.1's RTL, LANES = 4),
``make synth`` at 8 threads in 10 min 14 s. It is identical byte for byte to the netlist
already in the main checkout's build folder, and its summary gives the figures that
release 1.1 recorded. The report is ``make area-report`` from commit ``148ec2e``, which
reads ``build/synth/capon_bf.v`` and takes every cell's area from
``sg13g2_stdcell_slow_1p08V_125C.lib`` of the kit, the library that synthesis reads. It
writes ``build/synth/area.rpt`` in about 19 s and ends with the check of its totals
against the synthesis summary, kind by kind (flops, logic, clock gates, buffers, ties,
macros)::

    flops          10,792      529,427.4   summary   10,792      529,427.4
    logic          73,750      704,599.3   summary   73,750      704,599.3
    cells          87,900    1,273,823.8   summary   87,900    1,273,823.8
    CHECK area: 87,900 cells, 10,792 flops and 1,273,823.8 um2 of standard cells, as the synthesis summary gives

How cells are attributed
------------------------

The netlist is flat. Only the 10,792 flops, the 387 clock gates and the 9 macros keep
RTL names (``u_engine.g_lane[1].b_im[0]$_DFF_P_``). The other 76,721 cells are numbered
(``_078063_``), so logic is attributed by its cone:

- A unit is a module instance of the RTL. The lanes (``u_engine.g_lane[i].u_lane``) and
  the reciprocal (``u_engine.u_recip``) are counted apart from the engine that holds them.
  Clock gates, synchronisers and memory wrappers count with the unit they sit in.
- Flops and macros go to their unit, and in the engine and the scan to a register group,
  by name. The groups are patterns on the register names in the script. A register that
  no pattern takes becomes a group of its own name, so a new register shows up.
- A clock gate goes to the group that most of the registers it clocks belong to.
- Every other cell goes to the group whose register inputs it reaches through the fewest
  cells. Data and enable pins and macro inputs count, reset and clock pins do not. Where
  loads of several groups are equally near, the group of most of them takes the cell,
  then the first by name.
- Logic that reaches no register input (port drivers, the reset bypass selects) goes with
  the nearest register that drives it. The two ties and the 12 scan-out buffers that they
  drive are the top level's.

The rule is repeatable: two runs with different hash seeds gave the same report byte for
byte. Only 1,246 cells (1.4 %) reach the registers of more than one unit, so the rule
decides the unit of few cells. The report counts them per unit in its ``shared`` column.

Release 1.1 by unit
-------------------

============================= ======== ======= ========== =======
Unit                          Cells    Flops   Area um2   Share
============================= ======== ======= ========== =======
update engine                 44,196   4,208   589,698    46.3 %
lane 0                        5,315    460     69,832     5.5 %
lane 1                        5,371    460     69,973     5.5 %
lane 2                        5,360    460     70,174     5.5 %
lane 3                        5,348    460     70,058     5.5 %
reciprocal                    2,301    146     27,976     2.2 %
steering scan                 9,493    1,213   135,506    10.6 %
steering store                475      136     10,053     0.8 %
output stream                 1,301    594     36,348     2.9 %
input FIFO                    683      565     28,872     2.3 %
packet parser                 354      88      6,622      0.5 %
configuration                 1,688    105     20,118     1.6 %
state bank 0                  846      152     14,163     1.1 %
state bank 1                  712      152     12,981     1.0 %
state bank 2                  683      152     12,791     1.0 %
state bank 3                  666      152     12,611     1.0 %
exponent store                3,088    1,285   85,713     6.7 %
reset synchronisers           6        4       232        0.0 %
top level                     14       0       102        0.0 %
**total**                     87,900   10,792  1,273,824  100 %
============================= ======== ======= ========== =======

Register groups of the engine and the scan:

============================================= ======== ======= ========== =======
Group                                         Cells    Flops   Area um2   Share
============================================= ======== ======= ========== =======
engine: operand store                         19,165   2,048   264,578    20.8 %
engine: lane operand registers                8,165    291     89,758     7.0 %
engine: chain front, shift and bias           5,274    322     62,918     4.9 %
engine: diagonal in fixed point               5,247    256     61,836     4.9 %
engine: k-hat                                 2,275    256     30,893     2.4 %
engine: contexts and state reads              1,384    205     21,837     1.7 %
engine: sample beats and intake               450      410     20,584     1.6 %
engine: post, peak and step                   1,479    137     19,217     1.5 %
engine: k prime                               654      224     14,755     1.2 %
engine: writes and final state                103      59      3,322      0.3 %
scan: y-hat and normalisation                 3,588    291     44,017     3.5 %
scan: steering elements and fetch             1,885    549     38,046     3.0 %
scan: quadratic ops and reciprocal            1,620    151     20,948     1.6 %
scan: power format                            1,201    32      12,601     1.0 %
scan: column ops                              723      50      10,125     0.8 %
scan: power FIFO                              476      140     9,770      0.8 %
============================================= ======== ======= ========== =======

The macros (eight 512x64, 150,102 um2 each, and one 64x64, 50,489 um2) are listed apart
in the report and are not in these figures.

Against the plan's table
------------------------

Where the groups line up, the plan's table and this report agree within 30 cells and
0.3 % of area: the operand store (19,191 cells there, 19,165 here), the steering scan,
the diagonal in fixed point, the output stream, the four state banks, the small units
together, and the exponent store exactly. The differences are shared cells that the two
tie rules place differently, and the plan does not record its rule. The plan counts the
lane operand registers and their selects with the lanes (29,509 cells against 29,559
here) and splits the other engine registers differently between its rows "engine
control" and "k_hat, k', samples, contexts" (11,641 cells together, 11,619 here). We count
the 7 flops of the scan's lane request delays (``scan_view_delay``, ``scan_term_delay``)
with the lane operand registers, and the plan with the engine control.

Observations
------------

- The operand store's row holds the post's arithmetic. The report's breakdown splits the
  store's 17,059 logic cells by the number of its 2,048 flops that each cell reaches:

  ==================== ======== ======== =========== ========
  Flops reached        1        2 to 32  33 to 256   over 256
  ==================== ======== ======== =========== ========
  cells                2,492    2,772    10,807      988
  area um2             21,903   25,353   107,289     7,914
  fed by the lanes     2,116    2,054    8,237       0
  ==================== ======== ======== =========== ========

  The last row adds the report's four lane rows. A trace of the same netlist found no
  cell fed by two lanes. The selects of one entry reach at most 32 flops, so the 10,807
  cells that reach 33 to 256 are shared by many entries. They are the rounders of the
  post, the scaling of the lane results in front of them (the 8,237 fed by the lanes'
  result registers) and the selects of the old entries. The rule gives them to the store
  because store entries are their only loads. Q_new must be rounded in any design that
  writes it, so about 8,200 cells of the store's row stay when the store goes, unless the
  post's rounding is rebuilt as well. The plan's direction counts the whole row as
  recoverable.
- The configuration block is 1,688 cells for 105 flops. Its RTL forms d_n with a full
  16 x 16 multiply that runs once a pulse. A one-off trace of the fan-out in the same
  netlist (not part of the report) puts 1,181 cells (11,157 um2) in front of
  ``d_mantissa`` and ``d_exponent`` alone.
- State bank 0 has about 150 cells more than banks 1 to 3, which is the tie rule and not
  a difference between the banks. Without the cells that also reach another unit, every
  bank has 629 to 632 cells. A one-off trace finds 324 cells of bank control that reach
  all four banks, and name order gives 192 of them to bank 0.

Checks
------

The script stops with ``FAIL`` and exit 1 on a netlist line it cannot read, a cell or pin
that no Liberty holds, a loop of logic, and totals that differ from the synthesis
summary. Three bad inputs were made from the real netlist and summary, and each was
given to ``scripts/area_report.py`` with the other arguments of ``make area-report``::

    sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_9 /' build/synth/capon_bf.v > build/area_bad/unknown_cell.v
    sed '0,/^  );$/s//  );\n  defparam u_none.width = 1;/' build/synth/capon_bf.v > build/area_bad/unread_line.v
    awk '$1 == "flops" { $2 = $2 + 1 } { print }' build/synth/summary.rpt > build/area_bad/summary_off.rpt

Each run exited 1 with its message::

    FAIL area: _078025_ is a sg13g2_nand2_9, which no Liberty holds
    FAIL area: build/area_bad/unread_line.v:88436: cannot read 'defparam u_none.width = 1;'
    FAIL area: totals disagree with the synthesis summary: flops: 10792 cells, 529427.4 um2
    here, 10793 and 529427.4 um2 in the summary

Not checked: the cone attribution was not compared with a hierarchical synthesis, which
would count each module's own logic but was not run. The report is not part of CI.


Release 2.0
-----------

Each row is ``make synth`` (8 threads) and ``make area-report`` on the RTL of the commit
named, LANES = 4:

=========================================================  ========  ======  ==========
Step (commit)                                              Cells     Flops   Area um2
=========================================================  ========  ======  ==========
release 1.1 (``f0b5739``)                                  87,900    10,792  1,273,824
state streamed from the banks, first build                 79,121    9,431   1,136,107
same, lane plan rebuilt for timing (``7e1bfee``)           79,623    9,436   1,139,287
one column vector for the word ops, y-hat by slot          76,985    9,437   1,117,880
word 0 after the second beat, one diagonal adder a lane
(``7017567``)                                              76,254    9,443   1,110,168
output stream, FIFO pointers, two-cycle multiply for d_n
(``b2e1a86``)                                              75,314    8,990   1,086,451
=========================================================  ========  ======  ==========

The first build missed the clock by 4.7 ns at synthesis, because the lane plan searched
48 cycles in one chain of logic (lane plan to ``chain_countdown``, 13 ns); synthesis then
relaxed the whole clock. The plan was rebuilt to search a window of eight cycles and to
plan a chain one cycle after its last word, and the worst slack went back to -0.97 ns
(release 1.1: -0.81 ns), on the lanes' multipliers and the reciprocal as before. The
last row is the netlist that the outline of release 2.0 is set from.

By unit, at ``b2e1a86``:

============================= ======== ======= ========== =======
Unit                          Cells    Flops   Area um2   Share
============================= ======== ======= ========== =======
update engine                 36,335   2,858   463,826    42.7 %
lanes (4)                     20,736   1,840   273,883    25.2 %
reciprocal                    2,113    146     25,864     2.4 %
steering scan                 8,730    1,214   131,332    12.1 %
exponent store                3,091    1,285   85,702     7.9 %
input FIFO                    649      557     28,308     2.6 %
configuration                 1,172    122     16,023     1.5 %
output stream                 384      132     8,873      0.8 %
state banks (4)               1,279    608     35,653     3.3 %
steering store, parser, reset
synchronisers, top level      825      228     16,985     1.6 %
**total**                     75,314   8,990   1,086,451  100 %
============================= ======== ======= ========== =======

Groups of the engine: post word 12,536 cells (256 flops), lane operand registers 6,672
(291), chain front 4,775 (323), diagonal in fixed point 4,382 (256), k-hat 2,285 (256),
post, peak and step 2,174 (142), operand word 421 (298), lane plan 682 (156), contexts
and reads 1,137 (160), samples 449 (410), k prime 637 (224).

The targets of the release, 64,000 cells and 0.95 mm2, are missed by 11,314 cells and
0.136 mm2 after three attempts: the streamed state, the operand selects and scan
normalisation, and the units at the block's edges. What is left is set by the function:

- The lanes (25 %) are twelve 16 x 16 real multipliers and sixteen 72-bit accumulators,
  two banks a lane because two gates' k are live at once. Three lanes miss the interval.
- The post word row is the rounding of the new entries: eight lane parts, each with a
  48-bit scaling shift, a 34-bit rounding shift and saturation, which every result bit
  of Q_new needs four at a time to keep the latency. The old store's row held the same
  logic (about 8,200 cells) in release 1.1.
- The exponent store (1,285 flops) is in flops by the requirements.
- The chain front (normalisation of k, alpha, the denominator's alignment and rounding)
  and the diagonal in fixed point are one of each per update.

What was looked at in the other groups, and kept:

- Steering scan, 1,214 flops. Two banks of eight elements (512 flops), because a
  vector's quadratic ops use its elements while the next vector's column ops use the
  other bank; y-hat (256 flops), because the next vector's products reach the
  accumulators a cycle after the last row is taken; the power FIFO of four words (132),
  which the credits size for the reciprocal's latency; the rest is metadata of the
  vectors in flight. The normaliser went back to four shifters taken slot by slot (3,292
  to 2,992 cells), which the order of word 0 allows.
- Diagonal in fixed point, 256 flops: the new diagonal must be held from its product to
  the exponent step and its rounding, 32 bits an entry with the 13 fraction bits that the
  rounding needs. One adder a lane now serves both slots (5,007 to 4,382 cells).
- Output stream: the eight-beat buffer never held more than one beat with
  ``m_axis_tready`` high, since the scan offers a beat at most every second cycle. One
  holding entry ahead of the output register replaces it (1,300 to 384 cells, 594 to
  132 flops). Under back-pressure the scan now stalls after two beats instead of nine,
  which the interface specification leaves free.
- Input FIFO: the 8 x 65 storage, the synchronisers and the reset handshake are the
  plan's. Both pointers are now held in Gray code alone (eight flops less).
- Configuration: d_n is formed by a 16 x 8 multiplier over two cycles, since a pulse's
  first beat cannot reach the engine sooner than two cycles after its header (1,652 to
  1,172 cells).
- Parser: the 75-bit sample register lets the engine take a beat in the cycle after it
  leaves the FIFO, which the cycle counts rely on; kept.

Each edge unit was also synthesized alone before and after (output stream 1,061 to 142
cells, input FIFO 1,157 to 1,069, configuration 1,530 to 1,068, parser 410 unchanged).
The locked bench passes with these changes, and a trace of the stream ports over the
twelve bench runs found 10 runs identical cycle for cycle and the two back-pressure runs
different only after their first stalled beat, with the same beats.

Released netlist
----------------

The attempts above end at commit ``b2e1a86``. Commit ``3aac937`` then computed the update
engine's op tables as constants, so that the mutation front end could read the engine,
and synthesis of the released RTL gives 75,841 cells, 8,990 flops and 1,089,405 um2 of
standard cells (``make area-report`` at commit ``949942f``, and sign-off's synth_cells). The
function and the cycle counts are unchanged, and the 527 further cells were not traced.
