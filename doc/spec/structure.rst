RTL structure
=============

The RTL is SystemVerilog. Common widths and types are in ``rtl/ifagg_pkg.sv`` and the generated
tables in ``rtl/ifagg_tables_pkg.sv``. Every module has one clock per domain and an active-high
synchronous reset per domain, already synchronized to that clock (``rst_<domain>``). A module
accepts no transfer while its reset is asserted.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - File
     - Clock
   * - ``ifagg_top``
     - ``rtl/ifagg_top.sv``
     - all
   * - ``clock_gen``, ``link_io``, ``dac_io``
     - ``rtl/io/``
     - PLL, link and DAC edge clocks
   * - ``link_rx`` (aligners, CRC, frame hold, deskew), ``link_monitor``
     - ``rtl/link/``
     - clk_link, monitor on the forwarded clock
   * - ``slot_fifo``
     - ``rtl/link/``
     - clk_link to clk_dp
   * - ``slot_gain`` (three gain units, power detectors, gain controller, feedback)
     - ``rtl/gain/``
     - clk_dp
   * - ``filterbank`` (frame assembler, ``ifft64``, three ``polyphase`` units)
     - ``rtl/fb/``
     - clk_dp
   * - ``pc_stage``, ``pulse_builder``, ``halfband_odd``
     - ``rtl/pc/``
     - clk_dp
   * - ``output_chain`` (interpolator, upconverter, ramp), ``dac_fifo``, ``dac_tx``, ``timebase``
     - ``rtl/out/``
     - clk_dp, clk_dac, clk_ts
   * - ``spi_slave``, ``regs``, ``supervisor``, ``capture``
     - ``rtl/ctl/``
     - clk_ctl, clk_dp

Datapath schedule
-----------------

The datapath runs a 32-cycle superframe of three slot periods. ``dp_start`` (one clk_dp cycle)
marks cycle 0 of the superframe that holds period 0. Period ``3u + i`` (``i`` = 0, 1, 2) reads its
nine slot words from the slot FIFO on superframe cycles ``11 i`` to ``11 i + 8``. The composite
stream is continuous, three samples per cycle, from a fixed delay after ``dp_start``.

Stream interfaces
-----------------

All streams below are in clk_dp and have a ``valid`` per cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Meaning
   * - Slot FIFO to ``slot_gain``
     - ``slot_word_t word``, ``valid``
     - one word per read, in period order, words 0 to 8
   * - ``slot_gain`` to ``filterbank``
     - ``bin_t x[6]``, ``word[3:0]``, ``period_last``, ``period_odd``, ``valid``
     - gained samples of slots ``6 word`` to ``6 word + 5``; ``period_last`` on word 8;
       ``period_odd`` is bit 0 of ``P``
   * - ``filterbank`` to ``pc_stage`` and between stages
     - ``comp_t z[3]``, ``frame_start[3]``, ``valid``
     - composite samples ``3 t + l`` on lane ``l``; ``frame_start`` marks ``r = 0``
   * - ``pc_stage`` to feedback
     - ``energy[47:0]``, ``energy_valid``, ``overflow[1:0]``
     - ``sum c*c`` of the peaks whose ``n0`` lies in one composite frame, once per frame in
       frame order, frame 0 first after ``dp_start``; ``overflow`` counts the peaks dropped
       in one cycle (0 to 3)
   * - ``pulse_builder`` to ``pc_stage``
     - ``wr_en``, ``wr_addr``, ``wr_data[35:0]``, ``bank_ready``, ``bank_swap``
     - writes the shadow bank; ``bank_swap`` makes it the bank in force for spans that start
       from then on
   * - ``output_chain`` to ``dac_fifo``
     - ``logic signed [15:0] dac[6]``, ``valid``
     - DAC samples ``6 t`` to ``6 t + 5`` in order
   * - ``dac_fifo`` to ``dac_tx``
     - ``logic signed [15:0] dac[4]``, clk_dac
     - four DAC samples per clk_dac cycle, sample 0 first on the wire

Capture buffer
--------------

``capture`` writes rows of three composite samples into a ring of 8,192 rows in 48 block RAMs.
It taps ``comp_z[0]`` with ``comp_valid[0]`` before cancellation and ``comp_z[2]`` with
``comp_valid[2]`` after it, so each tap is written with its own valid and the write pointer
counts rows of the tap in use. An arm or trigger written in clk_ctl crosses to clk_dp in one
request word with the tap, source and depth, so the datapath switches the tap and the source in
the cycle that starts the capture, and no trigger from the old source is taken after the arm.
The capture testbench sees a forced trigger land 2 rows after its register strobe and allows
8. After a datapath reset alone the datapath side
follows the request toggle for three cycles before it acts on it, so a word from before the
reset is not taken again. A request that reaches clk_dp within those three cycles is dropped,
and CAPTURE_STATUS then shows the capture as not armed.

Resources
---------

The table counts nextpnr's packed cells per unit with ``scripts/unit_resources.py``: LUT4 is
``TRELLIS_COMB`` (logic, carry halves and distributed RAM), and the block RAM and multiplier
counts are the same in both releases. Release 1.1 keeps its multiplier operand registers inside
the blocks, which moves 630 flip-flops per cancellation stage and 140 in the pulse builder out of
the fabric, and the frame assembler's per-bank copies add 359 flip-flops.

.. list-table:: Resources per unit in the image, release 1.0 (commit 30ef51b, packed) and release 1.1 (commit 5e69071, run U32 seed 1)
   :header-rows: 1

   * - Unit
     - LUT4, 1.0
     - LUT4, 1.1
     - Flip-flops, 1.0
     - Flip-flops, 1.1
     - DP16KD
     - MULT18X18D
   * - ``u_filterbank``
     - 18,624
     - 18,854
     - 7,625
     - 7,984
     - 30
     - 70
   * - ``g_stage[0]``
     - 8,898
     - 8,900
     - 8,814
     - 8,184
     - 9
     - 12
   * - ``g_stage[1]``
     - 8,972
     - 8,885
     - 8,771
     - 8,141
     - 9
     - 12
   * - ``u_output_chain``
     - 6,477
     - 6,520
     - 6,464
     - 6,464
     - 0
     - 6
   * - ``u_slot_gain``
     - 6,936
     - 6,978
     - 4,436
     - 4,443
     - 12
     - 12
   * - ``u_link_rx``
     - 2,879
     - 2,879
     - 3,105
     - 3,105
     - 3
     - 0
   * - ``u_regs``
     - 2,167
     - 2,106
     - 750
     - 751
     - 0
     - 0
   * - ``u_pulse_builder``
     - 1,462
     - 1,473
     - 818
     - 678
     - 3
     - 2
   * - ``u_readback``
     - 633
     - 653
     - 772
     - 772
     - 0
     - 0
   * - ``u_dp_control``
     - 682
     - 692
     - 483
     - 495
     - 0
     - 0
   * - ``u_timebase``
     - 448
     - 453
     - 530
     - 533
     - 0
     - 0
   * - total
     - 60,530
     - 60,882
     - 45,280
     - 44,288
     - 125
     - 114

Growth in release 2.0
~~~~~~~~~~~~~~~~~~~~~

The gain state, the slot map and the pulse tables hold 52 slots in both releases, so enabling
slots 48 to 51 only keeps the logic behind their enables, which synthesis removed as constant
in release 1.1. The slot gain grows by 26 LUT4 and 16 flip-flops in the image (0.4%) and the
register block by 52 LUT4 (2.5%), and the pulse builder not at all. Release 2.0 also holds
three changes that are not part of the growth. The filterbank's own copy of the slot map for
the commit timing of design review row 48 adds 364 flip-flops and 367 LUT4 to the datapath
control, which is more than a tenth of that unit. The tap RAMs without collision logic take
170 to 263 LUT4 and 90 flip-flops out of each cancellation stage, and the link receiver's
registered bad-frame clear adds one flip-flop. The block RAM and multiplier counts do not
change.

.. list-table:: Resources per unit in the image, release 1.1 (commit 5e69071, run U32 seed 1) and release 2.0 (commit 9cc31ae, run U36 seed 1)
   :header-rows: 1

   * - Unit
     - LUT4, 1.1
     - LUT4, 2.0
     - Flip-flops, 1.1
     - Flip-flops, 2.0
     - DP16KD
     - MULT18X18D
   * - ``u_filterbank``
     - 18,854
     - 18,789
     - 7,984
     - 7,984
     - 30
     - 70
   * - ``g_stage[0]``
     - 8,900
     - 8,637
     - 8,184
     - 8,094
     - 9
     - 12
   * - ``g_stage[1]``
     - 8,885
     - 8,715
     - 8,141
     - 8,051
     - 9
     - 12
   * - ``u_output_chain``
     - 6,520
     - 6,498
     - 6,464
     - 6,464
     - 0
     - 6
   * - ``u_slot_gain``
     - 6,978
     - 7,004
     - 4,443
     - 4,459
     - 12
     - 12
   * - ``u_link_rx``
     - 2,879
     - 2,893
     - 3,105
     - 3,106
     - 3
     - 0
   * - ``u_regs``
     - 2,106
     - 2,158
     - 751
     - 751
     - 0
     - 0
   * - ``u_pulse_builder``
     - 1,473
     - 1,469
     - 678
     - 678
     - 3
     - 2
   * - ``u_dp_control``
     - 692
     - 1,059
     - 495
     - 865
     - 0
     - 0
   * - total
     - 60,882
     - 60,763
     - 44,288
     - 44,495
     - 125
     - 114

Out of context the units are synthesized alone with their scripts in ``flow/ooc``, on commit
5e69071 (release 1.1) and on commit 9cc31ae. LUT4 here is the logic LUT4 of ``synth_ecp5`` before
packing, without carry cells and distributed RAM, which do not change. Only the slot gain and
the register block take ``SLOTS_ACTIVE``, and the link receiver and the cancellation stage
change for timing as described above.

.. list-table:: Resources per unit out of context, release 1.1 and release 2.0 (synthesis)
   :header-rows: 1

   * - Unit
     - LUT4, 1.1
     - LUT4, 2.0
     - Flip-flops, 1.1
     - Flip-flops, 2.0
   * - link receiver
     - 2,517
     - 2,508
     - 3,406
     - 3,407
   * - filterbank
     - 10,150
     - 10,150
     - 7,984
     - 7,984
   * - slot gain
     - 4,506
     - 4,498
     - 4,449
     - 4,465
   * - register block (synthesis of ``regs`` alone)
     - 1,199
     - 1,210
     - 753
     - 753
   * - cancellation stage
     - 2,050
     - 1,798
     - 8,184
     - 8,094
   * - pulse builder
     - 749
     - 749
     - 679
     - 679
   * - output chain
     - 786
     - 786
     - 6,464
     - 6,464

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps the arithmetic and rebuilds the units that limited timing or took the most
logic for their work. The datapath control loads the filterbank's map from the shadow
registers and drops its second committed copy of the bins, which saves 310 flip-flops and 367
LUT4. The frame assembler records each bin's winning lane one-hot in one set of records for
both frame buffers, after dropping a lane that a higher lane of its word overrides, which takes
426 LUT4 and 80 flip-flops out of the filterbank. The gain controller's operand registers are
steered by step flags (125 LUT4 fewer and 21 flip-flops more in the slot gain, with the
host-first read order). The lane aligner's registered later match adds 60 flip-flops to the
link receiver. The alarm pin and the fault bits of ERROR add a few cells to the top level and
the register block. The block RAM and multiplier counts do not change. The image is 954 LUT4
and 285 flip-flops smaller. Small moves in units that did not change (the output chain, the
cancellation stages) come from synthesis.

.. list-table:: Resources per unit in the image, release 2.0 (commit 9cc31ae) and release 2.1 (commit 2594f8d, run U39), packed
   :header-rows: 1

   * - Unit
     - LUT4, 2.0
     - LUT4, 2.1
     - Flip-flops, 2.0
     - Flip-flops, 2.1
     - DP16KD
     - MULT18X18D
   * - ``u_filterbank``
     - 18,789
     - 18,363
     - 7,984
     - 7,904
     - 30
     - 70
   * - ``g_stage[0]``
     - 8,637
     - 8,635
     - 8,094
     - 8,094
     - 9
     - 12
   * - ``g_stage[1]``
     - 8,715
     - 8,734
     - 8,051
     - 8,051
     - 9
     - 12
   * - ``u_output_chain``
     - 6,498
     - 6,416
     - 6,464
     - 6,464
     - 0
     - 6
   * - ``u_slot_gain``
     - 7,004
     - 6,879
     - 4,459
     - 4,480
     - 12
     - 12
   * - ``u_link_rx``
     - 2,893
     - 2,885
     - 3,106
     - 3,166
     - 3
     - 0
   * - ``u_regs``
     - 2,158
     - 2,081
     - 751
     - 757
     - 0
     - 0
   * - ``u_pulse_builder``
     - 1,469
     - 1,468
     - 678
     - 679
     - 3
     - 2
   * - ``u_dp_control``
     - 1,059
     - 692
     - 865
     - 555
     - 0
     - 0
   * - ``u_readback``
     - 643
     - 648
     - 772
     - 772
     - 0
     - 0
   * - ``u_timebase``
     - 454
     - 456
     - 533
     - 534
     - 0
     - 0
   * - ``u_dac_fifo``
     - 306
     - 308
     - 480
     - 482
     - 0
     - 0
   * - total
     - 60,763
     - 59,809
     - 44,495
     - 44,210
     - 125
     - 114

Changes in release 2.3
~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 keeps the arithmetic of release 2.1 and fixes faults of the image. The register
block takes 83 LUT4 more for ERROR[7] and for taking each late flag of ERROR[6] by its rise,
and the datapath control 24 more for the commit's wait for ``bank_ready`` and the return from
``WAIT_APPLY``. The lane aligner's loss rule for a frame that fails both checks adds 7 LUT4 to
the link receiver, and the slot gain's word order flag becomes one cycle per word. The top level grows by the rise detection of the fault flags and the ramp-down
level of the alarm, and the timebase by the clk_dp gate ``read_open`` of its read start. The
slot FIFO gains the overflow flag and still comes out 21 LUT4 smaller, and the capture buffer
and the supervisor, whose RTL did not change, come out smaller from synthesis. The polyphase
filter's saturation,
rewritten as one chain, moves the filterbank by 20 LUT4. The block RAM and multiplier counts do
not change. The image is 1 LUT4 smaller and has 19 flip-flops more. The after figures come from
the netlist of commit adaeea1 packed alone (``scripts/unit_resources.py``), whose place and route
is run U42.

.. list-table:: Resources per unit in the image, release 2.1 (commit 2594f8d, run U39) and release 2.3 (commit adaeea1), packed
   :header-rows: 1

   * - Unit
     - LUT4, 2.1
     - LUT4, 2.3
     - Flip-flops, 2.1
     - Flip-flops, 2.3
     - DP16KD
     - MULT18X18D
   * - ``u_filterbank``
     - 18,363
     - 18,383
     - 7,904
     - 7,904
     - 30
     - 70
   * - ``g_stage[0]``
     - 8,635
     - 8,630
     - 8,094
     - 8,094
     - 9
     - 12
   * - ``g_stage[1]``
     - 8,734
     - 8,738
     - 8,051
     - 8,051
     - 9
     - 12
   * - ``u_output_chain``
     - 6,416
     - 6,401
     - 6,464
     - 6,464
     - 0
     - 6
   * - ``u_slot_gain``
     - 6,879
     - 6,857
     - 4,480
     - 4,480
     - 12
     - 12
   * - ``u_link_rx``
     - 2,885
     - 2,892
     - 3,166
     - 3,166
     - 3
     - 0
   * - ``u_regs``
     - 2,081
     - 2,164
     - 757
     - 759
     - 0
     - 0
   * - ``u_pulse_builder``
     - 1,468
     - 1,475
     - 679
     - 679
     - 3
     - 2
   * - ``u_dp_control``
     - 692
     - 716
     - 555
     - 557
     - 0
     - 0
   * - ``u_timebase``
     - 456
     - 463
     - 534
     - 535
     - 0
     - 0
   * - ``u_dac_fifo``
     - 308
     - 310
     - 482
     - 482
     - 0
     - 0
   * - ``u_capture``
     - 480
     - 400
     - 165
     - 165
     - 54
     - 0
   * - ``u_slot_fifo``
     - 216
     - 195
     - 305
     - 306
     - 5
     - 0
   * - ``u_supervisor``
     - 82
     - 48
     - 31
     - 31
     - 0
     - 0
   * - top level
     - 319
     - 371
     - 604
     - 614
     - 0
     - 0
   * - total
     - 59,809
     - 59,808
     - 44,210
     - 44,229
     - 125
     - 114

Changes in release 2.5
~~~~~~~~~~~~~~~~~~~~~~

Release 2.5 packs to 60,666 LUT4 and 44,727 flip-flops, against 59,860 and 44,305 for release
2.4, with the same block RAM and multiplier counts. The link receiver grows most, by 482 LUT4
and 401 flip-flops, about 24 and 20 per lane, for the alignment pattern's place and the word
check registered a cycle ahead (``scripts/unit_resources.py`` on the placement of run U50 seed
1 against run U49 seed 1, which differs only in the receiver). Out of context, the cancellation
stage's bank flags and table decode add 36 LUT4 and 14 flip-flops to each stage, and the
timebase's fired flag and phase tracker save 2 LUT4 and add 2 flip-flops
(``runs/ooc-pc_stage.md``, ``runs/ooc-timebase.md``).

Floorplan
---------

The 85F has multipliers only in tile rows 10, 34 and 58 (52 per row) and block RAM only in rows
22, 46, 70 and 82 (52 per row), and the link pins are on the left edge (bank 6) while the DAC
pins are on the right (banks 2 and 3). The units therefore take bands of columns in signal
order, and every multiplier and block RAM is bound to a planned row and column range before
placement (``flow/floorplan.py``), because the placer otherwise spreads the logic first and
moves all blocks to legal sites at the end, far from their logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic columns
     - Multipliers (row: columns)
     - Block RAM (row: columns)
   * - link receiver, slot FIFO
     - 2 to 40, rows 30 to 93
     - none
     - 82: 4 to 22, and 70: 4 to 14 for the receiver's delay line
   * - slot gain (three units)
     - 2 to 45, rows 2 to 66
     - 34, 58 and 10: 4 to 22, one row per unit
     - 46, 46 and 22: 4 to 22
   * - registers, read-back, datapath settings, SPI port
     - 32 to 72, rows 50 to 93, right of the link's corner
     - none
     - none
   * - datapath control (commit control)
     - 24 to 56, rows 40 to 76, between the slot gain and the registers
     - none
     - none
   * - filterbank IFFT
     - 20 to 85
     - 10: 24 to 84
     - none
   * - filterbank polyphase units
     - 20 to 85
     - 34 and 58: 24 to 42, 42 to 60 and 60 to 78, one range per unit
     - history 46, coefficients 22, same ranges
   * - stage 1
     - 50 to 101
     - 34 and 58: 78 to 96
     - 46: 78 to 100
   * - pulse builder
     - 84 to 110, rows 50 to 93
     - 58: 96 to 104
     - 70: 88 to 100
   * - stage 2
     - 70 to 124
     - 10: 86 to 122
     - 22: 86 to 122
   * - output chain
     - 90 to 124
     - 34 and 58: 100 to 122
     - none
   * - DAC FIFO tag check, its lap and run state and the tags
     - 112 to 124, rows 38 to 56, at the middle of the DAC pins
     - none
     - none
   * - DAC FIFO, DAC transmitter
     - 110 to 124, rows 10 to 84, beside the DAC pins
     - none
     - none
   * - capture buffer
     - 38 to 106, rows 64 to 93, over its block RAMs
     - none
     - 82 and 70: 22 to 122, nearest to column 72 first (columns 40 to 105 in use)
   * - timebase
     - 96 to 124, rows 36 to 62
     - none
     - none

The clk_ctl flops that stop and restart each edge clock sit in small boxes beside their
ECLKSYNCB (Clocks, Divider phase). The ``dp_start`` copies of the slot FIFO, the slot gain, the
filterbank and the output chain, and the six filterbank reset copies, take the band of their
unit. The timebase box holds the timebase with its clk_dp part, the clk_ts reset and the last
flops of its status synchronizers. The timebase arming and the top-level glue are left free.

The capture buffer's write enable and write row drive all 54 of its block RAMs, so its logic
is kept over them. Left free in run U40, it spread up to row 40, and one route of its write
enable took 7.69 ns (Place and route, thirteenth record).

The corner of the link pins (columns 2 to 30, rows 67 to 93) holds the link receiver and the
slot FIFO alone. The frame hold's sample selection, when each sample chose from ten lanes, needed
more routing per tile there than any other unit: router2's overuse in two runs of the netlist of commit e3307b5 that did not converge lay in
columns 8 to 31, rows 64 to 95, while the slot gain's second unit, the registers and the
read-back shared that corner. The slot gain therefore ends at row 66, its second unit's block
RAMs share row 46 with the first unit's, and the register block and the commit control have
their own box. Each sample of a slot word now chooses from at most four hold and gather
registers (Deskew and frame hold).

Cells are assigned by name, but the cells that the packer keeps in one slice must share a
region: a carry chain with the flip-flops its sums drive, a flip-flop on the direct input of
its LUT, a wide-function multiplexer with its LUTs, and a LUT RAM with its write port. Each such
group takes one region, a carry chain by the names of its nets and every other group by the
names of its cells. Synthesis names a LUT after any net it has merged, so a LUT can carry the
name of another unit, and a pair split between two boxes that do not overlap has no legal site.
The static placer's strict legalisation then searches without end, as it did for the netlists
of commits 3a861ff and 06b9df3, where ten slot gain flip-flops had LUTs named after the output
chain.
