Spare cells
===========

Release 2.2 carries groups of spare cells in the layout, so that a later change can be
made in metal and vias alone. A group holds two inverters, two NAND2, two NOR2, one
AOI21, one OAI21, one XOR2, one MUX2, two scan flip-flops with asynchronous reset, four
tie-low cells and one tie-high cell. The groups stand on a 45-degree lattice over the
standard-cell area and are placed and fixed at the floorplan. Around the parser, the
configuration registers, the FIFO read side and the output control the lattice is denser
and the groups use drive 2.

Every spare has a name of the form ``spare_gNNN_KIND_K``, where ``NNN`` is the group
number, ``KIND`` one of ``inv``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``,
``mux2``, ``flop``, ``tielo`` and ``tiehi``, and ``K`` counts from 0 within the kind.
The tie nets are ``spare_gNNN_tie_K`` (after ``tielo_K``) and ``spare_gNNN_tiehi``. The
project's reports find the spares by this name alone.

Groups
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Kind
     - Drive 1
     - Drive 2
   * - ``inv`` x2
     - ``sg13g2_inv_1``
     - ``sg13g2_inv_2``
   * - ``nand2`` x2
     - ``sg13g2_nand2_1``
     - ``sg13g2_nand2_2``
   * - ``nor2`` x2
     - ``sg13g2_nor2_1``
     - ``sg13g2_nor2_2``
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - ``sg13g2_a21oi_2``
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - ``sg13g2_o21ai_1`` (the kit has no drive 2)
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - ``sg13g2_xor2_1`` (the kit has no drive 2)
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - ``sg13g2_mux2_2``
   * - ``flop`` x2
     - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
   * - ``tielo`` x4, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the same

A drive-1 group is 67.2 um of row (254 um2), and a drive-2 group 74.9 um (283 um2). A
group takes two rows, 37.4 um wide. A Manhattan reach of 150 um covers a diamond of
2 x 150^2 = 45,000 um2, so the 4.52 mm2 core needs about 100 groups on the 45-degree
lattice. ``flow/spare_cells.tcl`` spaces the lattice rows 138 um apart, so that a group's
move to a legal place still leaves every point within 140 um of a lattice point. A point
on a macro moves to the nearest free place within one pitch, clear of the pin rows along
the core's edge and of the read-register rows beside each bank macro's pins. A coverage
pass then samples the free area every 10 um and adds a group wherever a sample lies more
than 140 um from every group; a register centre lies within 10 um of a sample. Where the
floorplan holds the parser and configuration registers, the FIFO's read side and the
output stream in regions, the lattice gives way to a 100 um grid of drive-2 groups. The
release layout has 95 groups from the lattice, 30 of drive 2 and 34 from the coverage
pass (``runs/spares_2_2.rst``).

Gate inputs hang on the ties of their own group and gate outputs stay open. The flops
are loads of the trees from the start, because metal alone can't add a leaf buffer to a
full leaf:

* ``D`` is on a tie-low of the group.
* ``CLK`` is a sink of the clock tree of the registers around the group (``clk_core``,
  or ``clk_in`` among the input side's registers).
* ``RESET_B`` is a load of that domain's reset tree and ``SCE`` a load of the
  scan-enable tree.
* ``SCD`` and ``Q`` are stitched into a scan chain of the same domain, and ``Q`` drives
  only the chain, possibly through hold buffers.

Spare-cell report
-----------------

``make spare-report`` runs ``scripts/spare_report.py`` on the final DEF with the
technology, cell and macro LEFs. It lists each group with its drive, cell count, centre
(the mean of its cell centres), the clock of its flops and the number of registers to
which it is the nearest group, with the largest of their distances. It then checks:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - Composition
     - exactly the cells of the table above for the group's drive, every one FIXED
   * - Ties
     - every gate input on a tie of its own group, and every tie net with loads of its
       own group only, named as above
   * - Outputs
     - no gate output connected to anything
   * - Flops
     - ``D`` on a tie-low of the group, ``CLK`` traced through buffers and clock gates
       to ``clk_core`` or ``clk_in`` (both flops on the same clock, and on the clock of
       most registers to which the group is nearest, if most of them share one and
       there are three or more; the flow assigns the clock after global placement,
       and registers move after that),
       ``RESET_B`` traced to the source that resets most of that domain's registers,
       ``SCE`` to ``scan_en``, and the flop on a chain from ``scan_in[k]`` to
       ``scan_out[k]`` whose registers are on the same clock, with ``Q`` reaching
       nothing but the next ``SCD`` or ``scan_out[k]``
   * - Reach
     - every register within 150 um of a group centre, Manhattan, centre to centre
   * - Dense units
     - every register of a dense unit within 100 um of a drive-2 group centre

A register is every flip-flop that is not a spare: a standard cell whose master has
``D`` and ``CLK`` pins. Clock gates and the SRAM macros don't count. The dense units
are these registers:

* the packet parser (``u_parser``) and the configuration registers (``u_config``),
* the FIFO registers clocked by ``clk_core`` (``u_fifo``, the read side with its
  synchronisers),
* the output stream's registers other than its data words (``u_output`` without
  ``entry[63:0]`` and ``m_axis_tdata``).

We take 100 um for the dense units, two thirds of the general reach. The restart of
release 2.3 needs about a dozen cells, and it must find them in one or two drive-2
groups close to the configuration registers, because nets between far drive-1 spares
break the 0.85 ns data slew bar.

Reset sources that are tie cells are left out when the domain's reset is chosen, since
the registers without a reset have ``RESET_B`` tied high. The report closes with the
number of groups, spare cells, their area and their share of the final cells (every
cell but fill, decap, taps and macros). It exits 1 with a ``FAIL spares:`` line on any
miss, on a DEF without spares, on a line of the COMPONENTS or NETS section that it
can't parse, and on a master that no LEF defines.

``make spare-report-fault`` runs the script on ``tests/cases/spare_bad.def``, two small
groups with planted faults (a foreign tie, a connected output, a flop output off the
chain, a wrong master, flops on ``clk_in`` among ``clk_core`` registers, a register out
of reach and a FIFO read register too far from a drive-2 group), and on copies of it without spares, with a broken net line and with an
unknown master. It passes only if every planted fault gets its own FAIL line while the
checks that hold there still pass, and if each copy is refused. It runs in CI.

After a metal change
--------------------

A metal change takes spare gates as logic. ``scripts/spare_report.py --used FILE`` reads
the spares that the change took from the first word of each line of the file, so the
record of the change (``restart_eco.txt`` in the reports of the flow variant ``restart``)
is given as it is. Lines that begin otherwise, such as its heading, are passed over, but a
first word that begins with ``spare_`` and is not a spare name fails. For a named gate the
tie and output checks are replaced:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule for a used gate
   * - Kind
     - a spare gate of the layout, not a flop or a tie
   * - Outputs
     - every output drives at least one load
   * - Inputs
     - every input has a driver, and at least one of them is logic; the others may keep
       their tie

Every other spare is checked as before, so a gate that the change took but the list
leaves out fails on its connected output and its inputs. A tie that now feeds a used gate
must still belong to the gate's group. A group whose gates are all used leaves the reach
and dense-unit checks. The report then lists the used gates with the inputs left on a tie,
the gates left in each group that the change touched, and the spare cells still unused.

At commit ``7e47958``, ``make eco-spare-report`` runs the report on release 2.3's DEF
with the record of the change, and ``make eco-spare-report-fault`` must see it refuse
three bad inputs:

* a list that leaves out the gate on the pulse gate's enable and names a spare flop, an
  untouched gate and a spare that the layout lacks,
* a copy of the DEF with an input of a used gate open,
* a record in which one spare is misnamed.

The equivalence of a changed layout keeps the used spares in its copy of the netlist
(``scripts/drop_spares.py``). A spare is used when one of its outputs reaches a port, a
cell that is no spare or a used spare, through buffers and inverters. A spare flop's
``Q`` on the scan chain is no use of it. On release 2.3's netlist the script keeps the 16
gates and the four ties that feed them. On the netlists of releases 2.2 and 2.4 it drops
all 2,703 spares.

Spares in the other reports
---------------------------

A spare is never counted as logic of a unit.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Report
     - Spares
   * - ``make utilization``
     - a row of their own; the starting utilization at the floorplan is checked
       without them (within 1 point of 56 % and at most 56.5 %), and the figure with
       them is given beside it
   * - ``make check-floorplan``
     - the utilization range is held without the spares, and the figure with them is
       given in the same line; spare cells in a keep-out and spare flops off the chains
       fail as any other cell would
   * - ``make cell-growth``
     - the class ``spare cells`` (matched by name before any master), left out of
       ``standard cells, no fill or spares``, which is the count that the release 2.2
       limit of 98,400 final cells applies to
   * - ``make unit-picture``
     - their own colour (``#00ff00``), with each group marked by a square 12 um wider
       than its cells and a black frame; spares cast no vote when the unnamed cells
       take the unit of their neighbours
   * - ``make power-report``
     - the class and unit ``spares``, which also take the clock tree's share for the
       spare flops; the clock network trace still treats those flops as sinks
