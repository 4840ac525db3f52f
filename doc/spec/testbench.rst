Top-level testbench
===================

The top-level testbench ``tb_top`` drives the pins of ``ifagg_top`` the way the board does and
compares every DAC sample with the bit-exact model. The image runs on the behavioural models of
the ECP5 primitives in ``tb/ecp5/``, so the PLL, both gearboxes and the input delays take part.
Around the image sit four parts, all in ``tb/top/``:

.. list-table::
   :header-rows: 1

   * - File
     - Part
   * - ``spi_master.sv``
     - SPI host in mode 0 at 15 MHz, with reads, writes and cut-short transactions. It serves
       one transaction at a time, whichever part of the testbench asks, and checks that MISO
       only changes inside its window after each rising SCK edge.
   * - ``link_driver.sv``
     - Link transmitter. It plays ``link.hex`` bit by bit on the 20 lanes and the forwarded
       clock, with lane skew, phase wander and clock stops.
   * - ``dac_capture.sv``
     - DAC capture. It samples ``dac_d`` half a tick after every ``dac_dci`` edge and checks that
       the data only change at those edges, both while ``rst_n`` is high.
   * - ``tb_top.sv``
     - Reference clock, board reset, the test sequence and every check.
   * - ``reset_monitor.sv``
     - Port, settle and ramp hold checks around resets and commits (see Reset monitor)

``run_top.py`` generates the vectors of a case, builds the simulator and runs it, and
``config_spi.py`` turns a ``config.json`` into the register script that the SPI host plays.

Running a case
--------------

You run one case with::

    tb/top/run_top.py smoke

The runner writes the vectors with ``python3 -m model.stimulus`` into ``build/tbtop/<case>/``,
converts ``link.hex`` and ``config.json``, writes ``plan.txt`` for the testbench, builds the
simulator with Verilator (``--binary --timing -O3``, C++ at ``-O1`` and the Verilator runtime at
``-O2``) and runs it with a wall-clock time-out. It exits with 1 on any failed check, a missing
summary line, a simulator error or a time-out. The
build goes to ``build/tbtop/obj/<key>/``, where the key is a hash of the Verilator version, the
flags and the content of every RTL and testbench source, so an unchanged tree is not built
again. Runs started together wait for one build. A build takes about 40 s on four cores, and the smoke case then simulates in about 3 s.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--short``
     - Cuts the payload of a case without faults or resets to 6 frames, for CI
   * - ``--timeout S``
     - Wall-clock limit of the simulation in seconds (1800)
   * - ``--rtl DIR``
     - Tests the RTL in ``DIR`` instead of ``rtl/``, for example a copy with a planted bug
   * - ``--stub``
     - Runs against the stand-in image instead of ``ifagg_top`` (see Self-test)
   * - ``--plusarg ARG``
     - Passes ``ARG`` to the simulator, for example a planted error of the stand-in
   * - ``--build N``
     - Value that BUILD must read (52, the slot count of this release)
   * - ``--dump-dac``
     - Writes every DAC sample with its tick to ``dac.txt`` in the output folder (see Bit
       identity with release 2.1)
   * - ``--release-words``
     - Sends ``1101`` in every frame of ``link_tb.hex``, as release 2.1 expects, and keeps the
       payload, faults and references of this tree's link format
   * - ``--tag NAME``
     - Adds ``-NAME`` to the output folder, so that two runs of one case can go side by side

The case argument may also be a folder that holds a ``case.json``. With
``--plusarg=+dump_pins=FILE`` the testbench writes the DAC pin value of every tick to ``FILE``
after the run, one line per tick and ``-`` where no sample landed, so that you can compare the
pins with a model variant outside the testbench.

Test sequence
-------------

The testbench starts the 122.88 MHz reference clock, holds ``rst_n`` low for 1 us and waits for
``status[0]`` (PLL lock). In the first ``clk_ctl`` cycle after the control domain leaves reset
it reads ID. It then writes the configuration over SPI, writes CONTROL with bit 0 set and polls
CONTROL until bit 0 reads 0. Only then does the forwarded clock start.

``config_spi.py`` writes CONTROL (manual gain, feedback enable, link enable), every global
register of ``config.json`` and FB_CONFIG, then SLOT_CONFIG, SLOT_TARGET and SLOT_GAIN of every
slot whose value differs from its reset value of zero. At 15 MHz a write takes 3.3 us, so the
smoke case spends about 110 us on its 34 writes and about 100 us waiting for the commit.

The forwarded clock runs for 16 us with every lane at zero before tick 0 of ``link.hex``. The
image releases the link domain only after its clock monitor has counted the forwarded clock over
256 ``clk_dp`` cycles (3.1 us) and the gearbox has restarted (about 1 us), and without this pre-roll the timebase would align after the
preamble of the vectors. Lanes at zero carry no alignment word, so the model's receiver, which
starts at tick 0, sees the same stream.

After the last line of ``link.hex`` the testbench waits until the last checked DAC sample has
reached the pins, evaluates the checks below, reads the statistics registers and ends with the
line ``N passed, N failed``. A progress line is printed every 20 us of simulated time, and every
edge of the status pins is printed with its tick.

Link stimulus
-------------

Each line of ``link.hex`` is one ``clk_link`` cycle of four ticks. Every lane changes at the
start of its bit and the forwarded clock toggles in the middle of each bit, so both clock edges
carry data. A stopped-clock line leaves the clock low and the lanes at zero. Tick ``n`` starts
at::

    t(n) = t0 + n T + w(t0 + n T)        T = 1/491.52 MHz

where ``t0`` is the start of tick 0 and ``w`` the phase wander of the link against the local
clocks. The whole-bit lane skews of a case are already in ``link.hex``. The testbench adds the
settings below, which a case can override under the ``testbench`` key of its ``case.json``
(``model.stimulus`` ignores that key).

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``wander_ns``
     - 50
     - Peak phase wander ``D`` of the link, ``w(t) = D sin(2 pi t / P + phi)``
   * - ``wander_period_us``
     - 80
     - Period ``P`` of the wander
   * - ``wander_phase_deg``
     - 90
     - Phase ``phi`` at tick 0, so the link aligns near ``+D`` and then drifts towards ``-D``
   * - ``wander_hold_frames``
     - 0
     - Frames from tick 0 during which the wander is held at its value there (it is always
       held before tick 0)
   * - ``drift_ppm``
     - 0
     - A steady frequency offset of the link, added to the wander
   * - ``lane_skew_ps``
     - lane 0 at 0, the others at -360 to 360 ps in steps of 90 ps
     - Skew of each lane in addition to its whole-bit skew, below 0.4 ticks
   * - ``link_phase_ps``
     - from the case name, below one reference period
     - Offset of the link against the reference clock
   * - ``preroll_us``
     - 16
     - Forwarded clock before tick 0, lanes at zero
   * - ``runt``
     - true
     - A runt pulse of 0.2 ticks on the forwarded clock just after every clock stop
   * - ``restart_shift_ps``
     - 777
     - Extra delay of every tick after the first clock stop, so the clock returns at another
       phase of the local clocks
   * - ``resets``
     - none
     - Domain resets in mid-traffic, see below
   * - ``drift_start_frames``
     - 0
     - Frame from which ``drift_ppm`` acts
   * - ``drift_stop_frames``
     - none
     - Frame at which ``drift_ppm`` stops acting. A case with ``fifo_fault`` stops it at the fault.
   * - ``fifo_fault``
     - none
     - ``underflow`` or ``overflow``, the slot FIFO fault that the drift must cause (see Drift
       beyond 2D)
   * - ``realign_frames``
     - none
     - First and last frame of segment 0 that get a realignment reference, for the recovery
       from a slot FIFO fault or a control reset
   * - ``lane_delay_taps``
     - none
     - LANE_DELAY of the 20 lanes, written with the configuration before the first commit
   * - ``divider_phase``
     - none
     - CLKDIVF phase (0 or 1) that ``link_phase_ps`` must give (see Link divider phase)
   * - ``writes``
     - none
     - Register writes in mid-traffic, each with ``frame``, ``bit``, ``address`` and ``data``.
       The SPI host serves one access at a time, so keep them a few frames clear of the resets.
       A CONTROL write to manual gain mode is aimed at the commit's ``manual_period``, and its
       ``frame`` only sets when the host starts to wait for it (see Configuration commit in
       mid-traffic)
   * - ``reads``
     - none
     - SLOT_GAIN reads in mid-traffic in manual gain mode, each entry with ``frame``, ``bit``,
       ``slot`` and ``count``. The reads run back to back from that tick (see Gain read-back)
   * - ``gains_before_commit``
     - none
     - Slots that the mid-traffic commit enables and whose manual gain from that commit is
       written with the first configuration already (see Commit map timing)
   * - ``drift_restart_frames``
     - none
     - Frame from which ``drift_ppm`` acts again after the first slot FIFO fault, until a
       second fault of the same kind (see Drift beyond 2D)
   * - ``error_reads``
     - none
     - ERROR reads in mid-traffic, each with ``frame``, ``bit`` and the bits that must read
       ``set`` and ``clear``
   * - ``error_end``
     - none
     - Bits of ERROR that must read ``set`` and ``clear`` at the end of the run
   * - ``framing_losses_max``
     - none
     - Largest value that FRAMING_LOSSES may read at the end of the run
   * - ``alarm_from_ramp_up``
     - false
     - Judge the alarm after a ramp-down once the output has started its first ramp-up, not
       only once ``status[2]`` has risen (see Status pins)
   * - ``align_frames``
     - from the model
     - Range of alignment frames that every segment's reference holds, within frames 0 to 5,
       for a case whose ramp-up runs into the first live sample
   * - ``abort_check``
     - false
     - Fail a read start that follows an abort of the alignment, and with ``read_window``
       also a case whose aborts all miss the read start window's reach (see Aborted
       alignments)
   * - ``word_order_probe``
     - false
     - Note every word out of order at the slot gain and filterbank inputs (see Word order)
   * - ``control_in_commit``
     - false
     - Leave out the first CONTROL write of the configuration, so that the commit's CONTROL
       write also sets the gain mode and the feedback enable (0xF with manual gains and the
       feedback on). CONTROL must then read its reset value 0xC before the configuration.

``realign_frames`` can also hold a list of such ranges, one for each realignment.

With the defaults the link swings by about ``2D`` (100 ns) after an alignment at ``+D`` in a case
of 50 frames, which the slot FIFO must absorb. The wander is far faster than a real one so that a
short run covers it, and its slope (up to 3,900 ppm) stays well inside the 2 % rate window of
the clock monitor.

Alignment frame and time axis
-----------------------------

The reference files of a segment differ with the frame ``F`` on which the datapath starts its
period 0. The testbench takes ``F`` from the timebase. At every falling edge of ``clk_ts`` it
looks at the probes ``armed`` and ``fs_seen`` of ``u_dut.u_timebase``, and both high means that
the timebase takes this frame start as frame 0. Four ``clk_ts`` cycles later it reads the
timebase's ``first_bit``, the tick ``T0`` at which the timebase places the first bit of frame 0
at the pins, and converts it to time with the timebase's own tick count (tick ``2c`` is the
rising edge of ``clk_ts`` at which ``count`` reads ``c``). ``F`` is the frame of the segment whose
first bit on lane 0 lies nearest to that time. The testbench prints the distance of ``T0`` from
that first bit, which is the timebase's own error and whose effect the latency check judges, and
the time from that first bit to the toggle. A ``T0`` off by more than half a frame would select the wrong
frame, and the latency and data checks would then fail. The reference of that alignment is:

- the model's file of phase ``(5 F) mod 6``, if this is the first alignment of the segment and
  ``F`` lies in its ``align_frames`` range;
- a realignment reference of frame ``F`` (see Domain resets), if one exists;
- none otherwise, and every sample that needs it fails.

The alignment also fixes the tick axis of the DAC pins. The start of tick ``n`` of the link is
``t(n)``, and the drift after the alignment does not move the DAC, so a DAC sample whose DCI
edge comes at time ``t`` is placed on tick::

    round((t - t(320 F + f0)) / T) + 320 F + f0

where ``f0`` is the segment's first-bit tick. The testbench prints the fractional part of that
quotient for every alignment. A realignment moves the axis by the drift since the previous one,
so a few ticks at the switch are skipped or seen twice. Those ticks must lie where the output is
zero. The DAC sample ``m`` of a segment belongs on tick ``dac0_pin_tick + m``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - PLL lock
     - ``status[0]`` rises within 50 us of ``rst_n``
   * - First access after the control reset
     - A read of ID that starts in the first ``clk_ctl`` cycle after ``rst_ctl`` falls returns
       0x1FA90001
   * - BUILD
     - BUILD reads the slot count that ``run_top.py`` writes into the plan (``--build``)
   * - Commit
     - CONTROL[0] reads 0 within the longest commit of automatic gain mode, for the first
       commit, the commit after a datapath reset and a commit in mid-traffic. The limit is
       ``700 + 1024 BL + 1024 + 1`` periods of 130.2 ns plus two SPI transactions, 632 us at
       ``BL = 3`` and 366 us at ``BL = 1``, with ``BL`` from the case (see below)
   * - Gains valid
     - After the first commit STATUS[8] reads 1 in manual gain mode and 0 in automatic gain
       mode, where no update has been applied yet
   * - Commit request
     - The request of a commit in mid-traffic reaches ``clk_dp`` in the period before the planned
       ``Pc``, at least 3 cycles from each period start (see Configuration commit in mid-traffic)
   * - Alignment frame
     - The first alignment of every segment falls in its ``align_frames`` range
   * - Latency
     - For every alignment, the pins match the reference completely at a shift of -1, 0 or 1
       tick over the first 2,048 samples from its first non-zero sample that lie in an
       ``exact`` window of that alignment. Shifts of -16 to 16 ticks are tried, and the latency
       is reported as the target plus the shift that matches. The one tick is the resolution of
       the frame-start toggle (Fixed latency, Measurement).
   * - Latency spread
     - The measured latencies of all alignments of a run lie within one tick of each other
   * - ``exact`` interval of ``meta.json``
     - Every DAC sample equals its reference line, taken at the measured shift of the
       interval's alignment (this shift also applies to ``envelope`` intervals). A tick that
       the shift moves off either end of the segment expects 0
   * - ``envelope`` interval
     - Every DAC sample has a magnitude no larger than its reference line
   * - ``zero`` interval
     - Every DAC sample is 0
   * - Every interval
     - No tick in it lacks a sample (except while the DAC domain is in reset), and no tick
       whose reference is not zero was skipped by a realignment
   * - Loss time
     - The output was live in the 2,048 ticks before the fault, and the last non-zero sample
       after it comes less than 983 ticks (2 us) after the fault tick
   * - Idle output
     - The pins are 0 before tick 0 and on every tick that no window covers, before the first,
       between two and after the last
   * - Sample placement
     - No DAC sample lands on a tick already taken, and none outside the axis
   * - DAC timing
     - ``dac_d`` never changes later than its DCI edge
   * - MISO timing
     - MISO changes between 32.5 and 65 ns after a rising SCK edge. The interface gives 33 ns
       including the output buffer, which the RTL lacks, so two ``clk_ctl`` cycles (32.55 ns)
       are accepted.
   * - Lane errors
     - LANE_ERRORS[15:0] of every lane equals the model's count of bad lane frames
   * - ERROR
     - ERROR[3:0] reads 0 at the end, so no configuration write was refused and no read-back
       timed out

STATUS is printed but not judged, and so are the statistics registers unless the case sets
``testbench.statistics`` (see Capture and statistics). The status pins are judged in every
case (see Status pins).

The commit limit follows from the commit rule of automatic gain mode (Gain control and
feedback, Configuration commit). A request whose builder ends one period after a block end
misses that block, so it waits for the next block end, ``1024 BL`` periods later, and for the
update 1024 periods after it. That is ``700 + 1024 BL + 1024`` periods from ``Pc``, which is at
most one period after the request, so the one period in the limit covers the crossings of the
request and of the commit's end. The two SPI transactions are the CONTROL write and the poll
that sees bit 0 fall. ``run_top.py`` passes ``BL`` in the plan. Manual gain mode and a commit
while the output is at zero take 700 periods, but the same limit applies to them.

Three plusargs plant errors in these checks:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Error
     - Expected failure
   * - ``+commit_limit_us=T``
     - commit limit of ``T`` us
     - Commit, when the commit takes longer (``agc_commit_late`` fails at 400 us)
   * - ``+idle_gap=N``
     - ticks ``N`` to ``N + 64`` cut out of the window that holds them
     - Idle output, when the pins there are not zero
   * - ``+restart_shift=N``
     - every DAC restart after a realignment made while the DAC domain is held moved by ``N``
       ticks
     - In ``reset_link_dac_dac_held``, the zero window until the DAC restart for ``N`` of 144,
       and for ``N`` of -144 the exact window from the end of the ramp and the latency of the
       realignment, whose first exact samples then lie in the ramp

Status pins
-----------

The testbench notes every edge of ``status[3:0]`` and judges the pins at the end of the run
against the interface (Interface, Ports). Each pin must hold one level over a window in which
the interface fixes it. The windows start and end at events that the testbench knows from the
stimulus and its probes: the PLL lock, the start of the forwarded clock, the alignments, the
fault tick of every loss, the slot FIFO fault and drift alarm of a drift case, the RESET write of
every domain reset and the end of the stream, which stops the forwarded clock in every case.
The pins are free around each event for the loss budget of 983 ticks and 500 ns for the
synchronizers, and the alarm is free for 500 ns after each edge of the drift alarm and during
the read that sets ERROR[2].

.. list-table::
   :header-rows: 1

   * - Window
     - ``status[0]``
     - ``status[1]``
     - ``status[2]``
     - ``status[3]``
   * - From 1 us after the PLL lock to the start of the forwarded clock
     - 1
     - 0
     - 0
     - 0
   * - Output running, from a rise of ``status[2]`` to the next event
     - 1
     - 1
     - 1
     - 1 while the timebase's drift alarm (probe ``ts_drift_alarm``) is raised and from a
       read that returned 0xDEAD0000 until ERROR[2] is cleared, 0 otherwise
   * - Ramped down, from 983 ticks and 500 ns after a loss, a slot FIFO fault or the end of
       the stream to the next alignment or reset
     - 1
     - 0 until the next segment starts, free after a slot FIFO fault
     - 0
     - 1

A ramp-down counts only when the output ramp left zero before it (a probe of
``u_dut.ramp_zero``) with no board reset between, because the interface raises the alarm only
once the first ramp-up since the board reset has started. From the first time the ramp leaves
zero until ``status[2]`` rises or the next fault, reset or end of the stream, the alarm window
expects the pin low unless an ERROR bit or the drift alarm holds it, so a pin that rises during
a clean first ramp-up fails. The case setting ``alarm_from_ramp_up`` is still read and no
longer needed, because every case is judged from the ramp start. The check also fails when ``status[2]`` never rises or when the
pins were watched for less than 5 us after the ramp-down at the end of the stream.
The testbench waits for that time before it evaluates the pins. A domain reset leaves every pin
free from its RESET write until the output is active again, and a control reset also frees
``status[0]``, because the forced board reset input clears the status register. The check
prints the first five windows of each pin that fail and one line per pin with the number of
windows that held.

The alarm window expects the pin high while ERROR[2] is set by a read-back time-out, while the
drift alarm is raised, and from each slot FIFO underflow, which sets ERROR[4], each DAC FIFO
lap error (``u_dut.dac_fifo_error``), which sets ERROR[5], and each write into the full slot
FIFO while it is open (decoded from the slot FIFO's write enable, open level, full flag and
resets), which sets ERROR[7], until the host's next write of that bit. ERROR[6] has no probe in
the testbench, so a case that sets it without an underflow or an overflow fails the window. The
ERROR register read at the end of every case must hold bits 4, 5 and 7 exactly when these probes
fired after the last board reset and after the host's last write of the bit. On the release 2.0 candidate, whose alarm follows
the drift alarm and the datapath's error flags only (design review row 51), every top-level
case fails the check, at the latest after the end of the stream.

Loss cases
----------

A case with a fault carries the intervals of ``meta.json``: ``exact`` up to the fault tick,
``envelope`` for 983 ticks, ``zero`` until the next segment's reference begins and ``exact``
again for the next segment, which has its own alignment. The time from the fault to the last
non-zero sample is printed with the model's declaration tick. The image declares the loss later
than the model by its own pipeline, so only the 983-tick budget is judged. A loss whose fault
tick lies in the span of a domain reset while the output is at zero is not timed.

Domain resets
-------------

Cases with ``resets`` hold clock domains in reset through the RESET register while payload is
flowing, one domain at a time unless an entry sets ``value``. An entry gives ``domain``
(``link``, ``datapath``, ``dac``, ``timebase`` or ``control``), the ``segment`` (default 0) and
the ``frame`` and ``bit`` of it at which the testbench starts the RESET write, ``hold_us`` and,
for the datapath, ``commit`` (default false).
For each reset the testbench:

1. writes RESET with the domain's bit and checks that the domain's reset rises;
2. reads a register of that domain while it is held, which must return its reset value of 0,
   and for the DAC domain checks that the pins are at zero;
3. writes RESET back to 0 after ``hold_us`` and waits for the domain's reset to fall;
4. starts a read of that domain's register in the first ``clk_ctl`` cycle after the release,
   which must not return 0xDEAD0000, then checks that ERROR[2] (read-back time-out) is clear and
   clears it;
5. notes when ``status[2]`` (output active) rises again.

An entry can also set the keys below. The domain named in ``domain`` gives the register that is
read and the windows after the reset, and ``value`` must hold its bit. When ``value`` holds the
DAC bit as well, the windows allow missing samples as after a DAC reset, and a realignment
before the DAC release changes them (see Realignment while the DAC domain is held).

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``value``
     - the domain's bit
     - RESET value of the first write, for example 0x5 for the link and DAC domains together.
       Step 1 checks that the reset of every domain in it rises, and step 2 checks the DAC pins
       whenever it holds the DAC bit.
   * - ``steps``
     - none
     - Further RESET writes as ``[value, hold_us]`` pairs. The first follows after ``hold_us``,
       each is held for its own time, and the write of 0 comes last. Each value keeps some bits
       of the one before and adds none, so the domains can be released one at a time. The
       release is the last fall among the domains of ``value``.
   * - ``read_in_reset``
     - true
     - Step 2. Without the read, the RESET writes follow each other after ``hold_us``, so at
       15 MHz a domain can be held from about 3.8 us on.
   * - ``error_read``
     - true
     - The ERROR read and clear of step 4, two transactions. A case leaves them out for a reset
       that another one follows at once, and the ERROR read at the end still finds a time-out.
   * - ``release_read``
     - true
     - The register read of step 4. Without it the host is free at the release, so that a
       reset can follow the realignment that the release starts.
   * - ``after_dp_start_us``
     - none
     - ``[low, high]``, the window after the last ``dp_start`` hand-over in which the domain's
       reset must rise, so that a change of the image's timing cannot move the reset away from
       the datapath start unseen. The run prints the time from the hand-over and from the last
       rise of ``status[1]``.
   * - ``link_up_once``
     - false
     - For a ``value`` with the link bit and a step that releases the link while another
       domain stays held. From the link's release to the next fault or the end of the stream,
       ``status[1]`` must rise exactly once and never fall. While the other domains are held
       after the link's release, the testbench reads STATUS back to back (about every 3.8 us)
       instead of waiting, and every read that starts 500 ns or more after that rise must
       return STATUS[2] (all lanes in frame) set. At least one read must start after the rise,
       so the link must come up before the last release. A ``value`` with the timebase bit and
       no link bit is judged the same way from the timebase's release, because the timebase
       opens the link when it arms. There the rise may also come after the last release, and
       no read is then required.

The control domain has no RESET bit. For ``control`` the testbench starts a write of RAMP_STEP
at the planned time, holds the supervisor's board reset input (``board_rst``) high from 1.5 us
into that write for ``hold_us`` after it, reads ID in the first clk_ctl cycle after ``rst_ctl``
falls, checks that RAMP_STEP reads its reset value of 64, and then plays the register script of
the case again, commit included. Its windows are those of the link, with missing samples
allowed up to the realigned output because the DAC domain restarts too. The image aligns only
once that commit has taken effect, so the case must give the frames of that alignment in
``realign_frames``, and the testbench checks that no alignment after the release comes before
the start of the last CONTROL read that found the commit pending.

With ``pin`` set on a ``control`` entry, the testbench pulls ``rst_n`` low instead, which also
resets the PLL and stops every local clock. From 100 ns after the fall of ``rst_n`` until its
rise, ``dac_d`` and ``dac_dci`` must read 0 without a single edge, and ``status[0]`` and
``status[2]`` must read 0 (I/O timing, and Interface, Pins). The 100 ns leave room for a reset
path that acts a few clk_ctl cycles before the clocks stop. The DAC capture takes no sample and
notes no late change while ``rst_n`` is low, so an edge that the reset itself causes is judged
by this check only. ``board_reset`` holds ``rst_n`` low for 2.8 us.

With ``commit`` set, the testbench writes CONTROL with bit 0 set while the datapath is held, and
CONTROL[0] must then read 1. After every datapath reset it also checks that CONTROL[0] reads 1
after the release, that a write of the first slot's SLOT_TARGET with its own value sets
ERROR[0], and that the first read of CONTROL[0] as 0 ends after the datapath's own commit has
switched (the fall of ``commit_pending`` in ``dp_control``).

.. list-table::
   :header-rows: 1

   * - Domain
     - Register read
     - Windows after the reset
   * - link
     - LANE_ERRORS[0]
     - envelope for 983 ticks, zero until the realigned output, exact from frame ``F'``
   * - timebase
     - LATENCY
     - as the link
   * - datapath
     - SLOT_GAIN of the first slot
     - envelope for 983 ticks, zero until the realigned output, envelope until 256 ticks after
       ``status[2]`` rises, then exact from frame ``F'``
   * - DAC
     - CLIP_EVEN
     - envelope with the earlier alignment until 256 ticks after ``status[2]`` rises, missing
       samples allowed while the DAC clock is stopped, then exact
   * - control
     - ID
     - as the link, with missing samples allowed until the realigned output

Each reset's windows start at the tick where its RESET write begins, or at the first DAC
sample of the segment of the alignment in force if that comes later, because no tick before it
has a reference. The idle output check then keeps those earlier ticks at zero. The 983 ticks
count from the rise of the domain's reset. A reset governs the output from the start of its
windows until it has recovered, which is at the realigned output for the link, timebase and
control resets and 256 ticks after ``status[2]`` rises for the others (never, if that was not
seen).
Every ``meta.json`` interval that overlaps this span is cut where the reset's windows start, so
an interval that begins while a reset is still in force or still ramping is judged by the
reset's windows alone, and an interval that begins after the recovery keeps its own rule. The
reset's windows end at the start of the next reset's windows or at the end of the last
interval that the span overlaps, whichever comes first, and each of its windows is cut there.
``F'`` is the first alignment after the reset. Because the image restarts its datapath at
period 0 on that frame, ``run_top.py`` writes a realignment reference for each of the 96 frames
after every reset with ``model.stimulus.reference_dac``, the same function that writes the
phase files, started at that frame of the reset's segment. A control reset takes its references
from ``realign_frames`` instead, because its alignment waits for the host's commit. A DAC reset
keeps its alignment, so it gets no references of its own, and the reference of the previous
alignment runs on to 16 frames after the next reset of the segment that realigns. The datapath
restart waits for the commit that the image requests by itself, which takes about 90 us, so the
datapath reset has its own case. The 983-tick budget for the ramp-down is the testbench's
choice, taken from the loss requirement.

A ``meta.json`` interval of a segment is judged against the alignment in force where it
begins. That is the segment's first alignment, or a later alignment of the same segment whose
realigned output starts at or before the interval, so the ramp-down after a loss that follows a
timebase or link reset is compared with the reference of the realignment.

A reset can also fall while the link is lost. The output is then already at zero, and the
reset recovers with the next segment. Every reset whose release comes before a rise of
``status[2]`` takes that rise as its own, and a DAC reset whose span holds a new alignment
before the output is active again recovers like a link reset, with missing samples allowed
until the realigned output because its clock stops. A link reset clears LANE_ERRORS, so the
Lane errors check counts only the model's bad frames after the start of the case's last link
reset, and a case must keep its bad frames clear of the link resets.

Realignment while the DAC domain is held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``value`` holds the DAC bit and the image realigns before the DAC domain is released, the
datapath starts on that alignment while the DAC clock is stopped. The output then stays at zero
until the DAC restart and ramps up after it at the latency of that alignment (Fixed latency, DAC
restart). The testbench notes each alignment that the timebase takes while ``rst_dac`` is high.
If the datapath started on it (a ``dp_start`` hand-over before the next alignment) and the DAC
domain was released after it, the reset's windows follow the restart instead of the realigned
frame:

.. list-table::
   :header-rows: 1

   * - Window
     - Ticks
     - Alignment
   * - envelope, missing samples allowed
     - 983 from the reset, as for the link
     - the earlier one
   * - zero, missing samples allowed
     - from there to the DAC restart
     - the realignment
   * - envelope
     - from the DAC restart for 128 ticks plus the ramp
     - the realignment
   * - exact
     - from the end of that ramp to the next reset or the end of the intervals
     - the realignment

The DAC restart is the pin tick of the first sample that the restarted read side sends. The
testbench takes the last read start (``rd_start`` of the timebase) before the state leaves
``RESTART``, with the rotation that loads with it. The read of its first four samples follows
two clk_dac cycles (8 ticks) later, and its first sample leaves the pins ``OUT_TICKS`` (16) plus
the rotation after that read. That time less ``T0 + L - 223``, in ticks, is the number of the
sample. It must lie within half a tick of a multiple ``72 k``, and the read start must come
after the DAC release. The check prints the sample and its distance from the grid. The DAC
restart is then tick ``72 k`` after the realigned frame's first sample on the pin axis, because
every sample ``m`` leaves the pins at ``T0 + L - 223 + m``. No restart after the release leaves
the whole recovery as a zero window and fails.

The ramp takes ``ceil(65536 / RAMP_STEP)`` samples (128 at the RAMP_STEP of 512 that the cases
use), and the 128 ticks before it cover the start of the ramp-up. The timebase acknowledges the
restart on the clk_ts edge that fires the read start, 4 ticks before the clk_dac edge that takes
it. The acknowledge reaches clk_dp at the next clk_dp edge, at most 2 ticks after that clk_dac
edge, the state leaves ``RESTART`` a cycle later and ``dp_dac_wait`` falls the cycle after, so
``ramp_down`` falls at most 14 ticks after the read start. The first sample that the fall
reaches is at the pins at most 56 ticks after it (Fixed latency, Link loss), and a ramp-up
starts only with the first sample of a period, up to 63 samples later. The restart's first
sample leaves the pins at least 24 ticks after the read start, so the ramp starts at most
14 + 56 + 63 - 24 = 109 ticks after the DAC restart. In ``reset_link_dac_dac_held`` it started
80 ticks after it.

The ticks at which the stopped DAC clock sent no sample count as missing, and the realignment
inside that gap does not mark them as skipped by a realignment. The latency of the realignment
is measured in its exact window, so on the output after the restart.

Reset monitor
-------------

``reset_monitor.sv`` samples its probes half a cycle before the edge that acts on them and
reports these checks at the end of every run of the image:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Ports in reset
     - No SPI register access (``wr_en``, ``rd_en``) at a clk_ctl edge in ``rst_ctl``, no slot
       FIFO write (``accept``) in ``rst_link``, no slot FIFO read (``take``) in ``rst_dp``, no
       DAC FIFO lap tag set on an edge in ``rst_dp`` and no DAC FIFO row read (``rd_active``
       without a tag mismatch) in ``rst_dac``
   * - First transfer
     - After every release of the link and DAC domains in the run, the lanes deliver bits and
       the DAC FIFO delivers a row. The cycle of the first one is printed.
   * - Settle wait
     - When ``dp_control`` ends its settle wait after a datapath reset, its copy of the commit
       toggle equals the control side's toggle and the datapath settings equal their clk_ctl
       source. The cycle from which both held is printed.
   * - Ramp hold
     - When the ramp hold after a commit in mid-stream ends, the first group that the ramp
       can open entered the output chain no earlier than the first sample whose history holds
       only the new configuration (Resets and clock-domain crossings, Ramp hold)

Configuration commit in mid-traffic
-----------------------------------

For a case with a ``commit`` key, ``config_spi.py`` writes ``commit_spi.txt``: every shadow
register whose value differs from the first configuration, then CONTROL with bit 0 set. At the
first bit of ``write_frame`` the testbench writes the shadow registers. It then writes CONTROL at
a time chosen so that the request reaches ``clk_dp`` in cycle 5 of datapath period ``Pc - 1``,
where ``Pc`` is ``request_period - 5 F``, and polls CONTROL until bit 0 reads 0. The link keeps
running throughout, and the single ``exact`` interval compares every DAC sample before, across
and after the switch.

The commit rule counts whole periods from the first period that starts after the request has
reached ``clk_dp``, so the request must arrive well inside a period. The testbench counts
``clk_dp`` cycles from ``dp_start``, and period ``3u + i`` starts in cycle ``32 u + 11 i``
(RTL structure, Datapath schedule), so a period lasts 11, 11 or 10 cycles. The local clocks
come from one PLL, so the time from the CONTROL write to the request varies only with the
sampling of the SPI pins in ``clk_ctl`` and the crossing into ``clk_dp``, about two ``clk_dp``
cycles in all. The testbench measures that time at the first commit, before the link starts,
and aims the mid-traffic write with it. The request probe then gives the cycle at which the
request arrived, and the Commit request check fails unless it lies at least 3 cycles from each
period start. Any reading of the arrival or of the period start that differs by up to two cycles
gives the same ``Pc``, which is why the reference is exact. If the shadow writes end too late to
place the request, the testbench fails with "commit not placed" and does not commit.

The testbench also prints the period in which the image swapped its pulse bank (probe
``bank_swap``), for diagnosis only. Two plusargs plant errors in the placement, to show that the
checks fail:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Error
     - Expected failure
   * - ``+commit_period_shift=N``
     - request placed ``N`` periods after the plan, so the reference has the commit ``N``
       periods late
     - mismatches at the switch in the ``exact`` interval
   * - ``+commit_aim=C``
     - request aimed at cycle ``C`` of its period instead of 5
     - Commit request, when the request arrives less than 3 cycles from a period start (``C``
       of 0, for example)
   * - ``+mode_period_shift=N``
     - gain mode write aimed ``N`` periods after ``manual_period``, so the reference has the
       change ``N`` periods early
     - mismatches around the switch in the ``exact`` interval (377 for 1, 392 for -1 in
       ``agc_commit_mode_switch``)
   * - ``+mode_aim=C``
     - gain mode write aimed at cycle ``C`` of its count instead of 5
     - Manual gain flag, when the flag cannot move 2 cycles either way inside its period count
       (``C`` of 0 or 10)

A CONTROL write among the ``writes`` that changes automatic gain mode to manual needs
``manual_period`` in the ``commit`` key. It is the segment period from which the datapath is in
manual gain mode, counted like ``request_period`` (Gain control and feedback, Configuration
commit). The testbench waits for the host from the write's ``frame`` and then aims the write at
``manual_period`` the way it aims the commit request. The mode does not travel with the request
but through the settings bundle into ``clk_dp``, which adds 2 to 6 ``clk_ctl`` cycles and one
``clk_dp`` cycle to the measured request delay, because the bundle reloads its copy every 4 or 5
``clk_ctl`` cycles. The commit control registers the flag and switches in the cycle after a
period end, so a flag seen up to cycle 7 of period ``p`` puts manual gain mode at ``p + 1`` and
one seen from cycle 8 at ``p + 2``. The testbench therefore counts the flag's periods from
cycle 8 and times the write so that the middle of the bundle's window falls in cycle 5 of that
count. It takes the host 5 us ahead of the write, and if the write would have to start before
``frame`` or the host is still busy then, the testbench fails with "gain mode write not placed".

The probe of the manual gain flag at ``dp_control`` then shows where the flag arrived, and two
checks use it. Crossing window fails when the flag arrives more than one ``clk_dp`` cycle
outside the window. Manual gain flag fails unless the flag gives ``manual_period`` and could
move 2 cycles either way and still give it, because the slot gain unit takes its own copy a
cycle later. The stand-in image and the netlist have no such probe, so in those builds the
second check fails. In ``agc_commit_mode_switch`` the flag arrives 3,334 ns after the write
begins, inside the window of 3,289 to 3,354 ns. Copies of the case with ``manual_period`` 3,049
and 3,051 are aimed accordingly and match the model as well.

A case with a commit cannot also have domain resets, because the realignment references hold one
configuration. The stand-in image plays no case with a commit.

Drift beyond 2D
---------------

A case with ``fifo_fault`` moves the link away from its alignment with a steady frequency offset
(``drift_ppm`` from ``drift_start_frames`` on) until the slot FIFO runs empty (link late) or
full (link early). The link delay is taken against the first alignment from the link driver's
own phase, in ticks, positive when the link is late. The testbench notes the first rise of the
timebase's ``drift_alarm`` and reads STATUS once after it. It notes the first slot FIFO fault
after the first alignment and stops the frequency offset there, so that the realignment sees a
steady link. The model's ``exact`` interval ends at the pin tick of the fault, and the windows
after it follow a link reset: ``envelope`` for 983 ticks, ``zero`` until the realigned output and
``exact`` from frame ``F'`` with the realignment reference of that frame. Set
``realign_frames`` so that it holds ``F'``.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Drift alarm
     - ``drift_alarm`` rises at a link delay of 49 ticks or more either way, and the delay one
       frame and 100 ticks earlier was within 51 ticks
   * - Alarm at the pins
     - STATUS[7] and ``status[3]`` are set in the read after the alarm
   * - Slot FIFO fault
     - The first fault is the planned kind, comes after the alarm and at a link delay of at
       least 2D (50 ticks)
   * - Loss of framing
     - ``dp_framing_lost`` rises after the fault with the FIFO cause (``loss_cause[3]``)
   * - Time to zero
     - The output is at zero, and stays so for 983 ticks, less than 983 ticks after the fault
   * - Realignment
     - A second alignment follows. Its latency is checked like the first one's, and the
       latency spread covers both.
   * - Alarm cleared
     - STATUS[7] and ``drift_alarm`` are low at the end, after one rise in the run
   * - Framing losses
     - FRAMING_LOSSES reads 1

With ``drift_restart_frames`` the offset acts again from that frame, after the realignment, and
stops at the next fault of the planned kind. The windows of the first fault then end at the
second, which has windows of its own, the second fault must come at a link delay of 2D or
more against the realignment with a second rise of the drift alarm, and FRAMING_LOSSES must
read 2. The drift alarm is not required to be clear at the end.

The offset of 1% or more is far larger than a real one, so that a short run reaches the limits
of the FIFO. The clock monitor checks the rate only when the clock returns, so it does not see
the offset.

The figures below come from ``make test`` at commit 35070a3. The underflow lies 19 ticks
beyond the pre-fill of 418 ticks (the 368 ticks of the target above ``LATENCY_MIN`` plus 2D),
and the overflow comes when the 512 words of the FIFO are full.

.. list-table::
   :header-rows: 1

   * - Case
     - Alarm at
     - Fault at
     - Loss declared after
     - Output at zero after
     - Latency before and after
   * - ``drift_underflow``
     - 51.9 ticks
     - 436.9 ticks
     - 61 ns
     - 208 ticks
     - 2,300 and 2,300
   * - ``drift_overflow``
     - -53.9 ticks
     - -3,155.0 ticks
     - 46 ns
     - 200 ticks
     - 2,300 and 2,300

Aborted alignments
------------------

With ``abort_check`` set, the testbench watches the clk_dp state of the timebase. An abort is
the clk_dp edge at which the state reads ``IDLE`` after ``SCHEDULE``, ``ALIGNED`` or
``RESTART``, and the testbench prints how long after the ``dp_start`` hand-over it came. A rise
of the timebase's ``rd_start`` after that edge and before the state next enters ``SCHEDULE``
fails the check, and a rise at the abort edge itself is counted apart and not judged, as in
``tb_timebase``. The case must also abort at least one alignment after its hand-over, and with
``read_window`` at least one of those aborts must find the late count of the timebase from 16
clk_ts cycles before the read match to 4 after it, the range that ``tb_timebase`` sweeps, so
that a change of the image's timing cannot move the abort out of the window's reach unseen. An
alignment that was aborted before any read start of its own has no output, so its latency is
not measured. The stand-in image and the netlist have no such probe, and there the check
fails.

``abort_after_dp_start`` holds the datapath in reset through RESET from frame 4, bit 112.
The reset takes hold 2,380 ns after the ``dp_start`` hand-over of the first alignment, with the
late count 3 clk_ts cycles past the read match. Before the read gate (commit b31d431) the read
start window fired 12.3 ns after that abort, and with the gate no read start follows it. The case
fixes ``link_phase_ps``, because the
phase that the case name gives would move the abort against the window. Bits 110 and 114 gave
the same abort edge, and bit 118 put the abort 12 ns after the read start.

The check also prints the DAC FIFO reads whose lap tag mismatches after an abort that no read
start has followed, split into those against a new run, which the DAC FIFO does not report, and
those inside one run. ``lap_mask_after_abort`` realigns after a timebase reset on frame 42 and
loses every lane from bit 140 of frame 45, so the loss aborts that realignment 928 ns after its
``dp_start`` hand-over. The read side then stays on the old schedule while the write side has
started the new run. At commit b31d431, 956 reads mismatched against the new run before the
read start of the next segment. The read side now stops at the first of them (Output section,
DAC FIFO), and 2 reads mismatch. An ERROR read from frame 52 must find ERROR[5] set, and the
host clears the bit at frame 58, before the output of the next segment is active. Neither tree
sets ERROR[5] there. The output of the next segment (ticks 20,317 to 39,837) matches the model.
The model receiver once gave zeros there, because the loss came from both checks on lane 0, the
first lane to decide, and left no lane decision queued to start the hunt again.

Word order
----------

With ``word_order_probe`` set, the testbench follows the word numbers at the slot gain input
from each datapath start and at the filterbank input from each release of the filterbank's
reset, and notes every word that breaks the order and the rise of the slot gain's word order
flag with the input words before it. It prints where the breaks at the filterbank input fall
against the last slot FIFO fault and the tick from which the pins are at zero after it, and it
fails when no period reaches the filterbank in mid-period, because the case then does not
exercise what it is for. The model has no rule for such a period, so only the windows of
``drift_underflow`` compare it.

``midperiod_start`` fails that check. The underflow raises the flag 73 ns after the fault,
because word 0 follows word 8 without the idle cycle between them, and every period still
reaches the filterbank from word 0. The same probe found no break in ``drift_overflow``,
``resets``, ``reset_datapath``, ``clock_loss``, ``latency_sweep``, ``reset_control``,
``reset_second_segment``, ``lane_delay_midtraffic`` or ``dac_reset_schedule``, so no top-level
stimulus of this testbench starts a period in mid-period.

Link divider phase
------------------

The CLKDIVF of the link divides the forwarded clock by two. At every rising ``clk_link`` edge
after tick 0 the testbench finds the forwarded clock edge that made it (100 ps earlier, the
divider model's insertion delay) and the tick in whose middle that edge lies. In phase 0 this is
tick ``4k`` and in phase 1 tick ``4k + 2``, so the two phases split the lanes into words two
bits apart. The phase follows from the time at which the supervisor starts the edge clock, on a
``clk_ctl`` edge, against the link, so ``link_phase_ps`` values two ticks (4,069 ps) apart give
the two phases. The testbench prints the phase of every case. With ``divider_phase`` set it
checks that every edge of the run is in that phase, so a change that moves the phase fails the
case instead of testing the other phase unnoticed.

Gain read-back
--------------

A case with ``gain_reads`` reads SLOT_GAIN of every slot that is enabled in either
configuration, in rounds that start at the ticks listed in ``meta.json``. The host model never
lets two transactions overlap. Every part that needs the host in mid-traffic (the commit, the
read-back rounds, the planned writes and reads, the capture and the statistics reads) also
claims it for a transaction or a timed sequence, so that no other part can slip in between.
The commit claims it 5 us before its timed CONTROL write, which is longer than a read, so a
round cannot move the request. The MISO timing line gives the number of transactions that had
to wait for the host itself, which stays 0 while every part claims it. The testbench writes every read to ``gain_reads.txt`` with the tick at
which it started, the alignment in force and the datapath periods at its start and end, counted
as for the commit request. After the simulation, also one that failed, ``run_top.py`` checks
the file with ``tb/top/gain_check.py``:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Read-back
     - Every read (gain in bits 16:0, backoff in bit 20, the other bits 0) equals the model's
       gain and backoff in force at some period between the read's start and end, in the file
       of the alignment's frame. Before the first update of a later alignment the model's value
       is the one held from the end of the previous segment, because the image holds its gains
       through a loss
   * - Updates
     - After every gain update of the model up to the last read, every listed slot was read at
       least once before the next update
   * - Backoff (``expect.backoff_slots``)
     - The slots read back with bit 20 set, and the slots the model backs off, are exactly the
       listed ones
   * - No clipping (``expect.no_clip_from_segment``)
     - No DAC pin holds 0x7FFF or 0x8000 from that segment's first DAC tick on, the model's
       reference has no clipped sample there, and the pins there are not all zero

A read whose alignment changed during the transaction, an alignment on a frame above 5, a
missing ``gain_reads.txt`` or a run without reads fails. The pins are taken from the
``+dump_pins`` file, which ``run_top.py`` requests for every case with ``expect``.

The ``reads`` setting of a case in manual gain mode reads SLOT_GAIN of one slot ``count`` times
back to back. Each read must return the manual gain before or after the mid-traffic commit
(the same value in a case without one), never 0xDEAD0000, and once the new gain has been read
the old one must not come back. The testbench also prints the longest answer of the slot gain
unit in clk_dp cycles from its request and the number of answers that met threshold work of
the gain controller, both from probes that only the RTL has.

Capture and statistics
----------------------

A case can list captures under ``testbench.captures``. Each entry gives the tap (``before`` or
``after`` peak cancellation), the trigger (``register`` or ``trig_in``), the pre-trigger depth in
rows, the frames of segment 0 at which the testbench arms and triggers the capture, and the rows
to read: ``read_rows`` from the oldest (a number, or ``all``) and ``tail_rows`` at the end. The
testbench writes CAPTURE_PRETRIGGER and CAPTURE_CONTROL with bit 0 at the arm frame, then writes
CAPTURE_CONTROL with bit 1 or drives ``trig_in`` high for 100 ns at the trigger frame, or at
once if that frame has passed. The arm takes two writes and a status read, about 850 rows,
which a case must allow for between its two frames. It polls
CAPTURE_STATUS until done, checks the trigger row field and that more rows of the tap passed
from the arm to the trigger than the capture keeps before it, and reads the rows through
CAPTURE_INDEX, CAPTURE_DATA_I and CAPTURE_DATA_Q. A row costs six reads of 3.9 us each at
15 MHz, so a full read-back takes 190 ms of simulated time.

``model/readback.py`` writes the composite stream of each tap for every datapath phase, from
composite sample 0 of period 0, as the chain model computes it. The testbench counts the valid
cycles of each tap (probes ``comp_valid[0]`` and ``comp_valid[2]``) from ``dp_start``, so the
trigger falls on a known row of the stream. For every trigger row from the count at the start of
the trigger to 8 rows after its end, it compares the rows read with the model's stream of the
alignment phase. The capture passes when exactly one trigger row matches every sample. Until the
read-back ends the DAC pins are closed, and any non-zero sample there fails.

With ``testbench.statistics`` set, the testbench compares the statistics with the chain model
of the alignment phase once the output has ended:

.. list-table::
   :header-rows: 1

   * - Register
     - Expected
   * - CLIP_EVEN, CLIP_ODD
     - the model's full-scale DAC samples of each parity
   * - OVERFLOW1, OVERFLOW2
     - the model's peaks without a free generator in each stage
   * - BACKOFF_EVENTS
     - the model's backoff events
   * - FRAMING_LOSSES
     - the model receiver's loss events
   * - CLOCK_LOSSES
     - the clock stops of the case, plus one for the stop at the end of the stream
   * - LATENCY
     - the latency measured at the pins, to one tick
   * - CANCEL_ENERGY
     - read every 8,192 ticks in mid-traffic, each read equal to ``E_w >> 16`` of one of the
       model's windows or 0, and at least one read not zero

CANCEL_ENERGY is sampled only in a case without captures, because the capture read-back holds
the SPI host. FIFO_FILL has no model figure and is printed only. The counts need exactly one
alignment, so a case with statistics has no faults or resets.

Two plusargs plant errors to show that these checks fail:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Error
     - Expected failure
   * - ``+capture_flip=N``
     - bit 0 of read-back word ``N`` inverted
     - no trigger row matches the model's stream
   * - ``+stats_skew=NAME``
     - the model's count of register ``NAME`` raised by one
     - that register's check

Probes
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Use
   * - ``u_dut.comp_valid[0]``, ``u_dut.comp_valid[2]``
     - Rows of the two capture taps since ``dp_start``
   * - ``u_dut.u_timebase.armed``, ``u_dut.u_timebase.fs_seen``
     - Alignment event
   * - ``u_dut.u_timebase.first_bit``, ``u_dut.u_timebase.count``
     - Alignment frame ``F`` from ``T0``
   * - ``u_dut.clk_ts``
     - Sampling of the probes above
   * - ``u_dut.clk_ctl``, ``u_dut.rst_ctl``
     - First access after the control reset
   * - ``u_dut.rst_link``, ``u_dut.rst_dp``, ``u_dut.rst_dac``, ``u_dut.rst_ts``
     - Domain reset assertion and release
   * - ``u_dut.clk_dp``, ``u_dut.dp_start_ramp``
     - Datapath cycle count and period 0, sampled on the falling edge
   * - ``u_dut.u_dp_control.commit_request``
     - Cycle at which a commit request reaches ``clk_dp``
   * - ``u_dut.u_dp_control.bank_swap``
     - Period of the image's configuration switch, printed only
   * - ``u_dut.u_link_io.clk_link``
     - CLKDIVF phase of the link
   * - ``u_dut.ts_drift_alarm``
     - Drift alarm of the timebase
   * - ``u_dut.fifo_rd_underflow``, ``u_dut.fifo_overflow``
     - Slot FIFO underflow (``clk_dp``) and overflow (``clk_link``)
   * - ``u_dut.dp_framing_lost``, ``u_dut.u_link_rx.loss_cause``
     - Loss of framing and its cause
   * - ``u_dut.clk_link``, ``u_dut.fifo_overflow``, ``u_dut.fifo_rd_underflow``
     - Slot FIFO overflows and underflows, counted for the full-length runs

Define ``DUT_TIMEBASE`` or ``DUT_DP_CONTROL`` to move the timebase or commit probes if an
instance is renamed.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it adds to the checks above
   * - ``smoke``
     - 8 slots over the whole bin range, for CI
   * - ``slots48``
     - 48 slots, 40 payload frames, the full swing of the default wander
   * - ``crc_error``
     - One bad lane frame released as zeros, no loss, LANE_ERRORS[5] of 1
   * - ``lane_loss``
     - Loss by a stuck lane, time to zero, no recovery
   * - ``lane_loss_zero``
     - As ``lane_loss`` with the lane at zero, declared with the second frame's verdict
   * - ``all_lane_loss``
     - Loss of every lane and recovery on a second segment
   * - ``clock_loss``
     - Clock stop with a runt pulse, restart 123 bits and 777 ps off the old phase, recovery
   * - ``skew``
     - Whole-bit lane skews of 0 to 7 bits on top of the sub-bit skews
   * - ``resets``
     - Link, timebase and DAC resets in mid-traffic
   * - ``dac_reset_schedule``
     - DAC reset whose RESET write starts at frame 2, before the alignment on frame 3, and that
       takes hold between ``dp_start`` and the first read start. The alignment must be kept, the
       output must ramp down and up again, and the output after the restarted read must match
       the model at the target latency.
   * - ``reset_datapath``
     - Datapath reset in mid-traffic and recovery after the image's own commit
   * - ``reset_commit``
     - Datapath reset in mid-traffic with a commit requested while it is held, which stays
       pending until the image's own commit has switched
   * - ``reset_during_loss``
     - Link, timebase and DAC resets, one after another, while every lane is lost from frame
       20 to frame 150. Each must recover with the second segment, whose output must match its
       phase file from the realigned frame.
   * - ``reset_second_segment``
     - A timebase reset in segment 0, then a loss of every lane at frame 70 and the link back
       at frame 82, then link and DAC resets in segment 1. The ramp-down after the loss is
       compared with the realignment's reference, and segment 1 takes realignment references
       of its own.
   * - ``reset_control``
     - Control reset in mid-traffic during an SPI write, the configuration written again after
       it. The output must stay at zero until the host's commit has taken effect, and it must
       then match the model exactly from the realigned frame at the target latency. The
       alignment falls on frame 367, inside the references of frames 352 to 399.
   * - ``latency_sweep``
     - Six timebase resets while the link drifts at 45 ppm, so that the realignments fall at
       phases spread over more than one ``clk_link`` period. Each must give the target latency
       to one tick, and all of them must lie within one tick of each other.
   * - ``lane_delay_phase0``, ``lane_delay_phase1``
     - 48 slots, whole-bit lane skews of 0 to 7 bits with lane 0 three bits late, and LANE_DELAY
       taps of 4 to 96 that put every lane's sampling point within 16 ps of its bit centre,
       lane 0 at 82 taps (2,050 ps, one bit). The two cases differ only in the link phase,
       which gives CLKDIVF phase 0 and phase 1, and both must give 2,300 ticks.
   * - ``lane_delay_midtraffic``
     - 16 slots with lane skews. LANE_DELAY[0] is written to 127 taps while the link runs, a
       timebase reset realigns on the old tap and a link reset then loads the new one (two bits
       in the timebase's rounding). All three alignments must give 2,300 ticks.
   * - ``drift_underflow``
     - The link drifts late at 1% from frame 20 until the slot FIFO underflows. Drift alarm,
       loss of framing, realignment and the same latency after it.
   * - ``drift_overflow``
     - The link drifts early at 1.5% from frame 20 until the slot FIFO overflows, with the
       same checks as ``drift_underflow``
   * - ``commit_midtraffic``
     - A commit in mid-traffic in manual gain mode that raises one target by 20 dB, lowers one
       by 10 dB, swaps the bins of two slots and lowers both thresholds, with about 142 payload
       frames after the switch. The lower thresholds keep both stages cancelling, and in the
       model one pulse of each stage runs across the switch.
   * - ``capture_pin``
     - A capture before cancellation triggered by ``trig_in``, 40 rows before the trigger, the
       first 96 and the last 8 rows read, and the statistics
   * - ``capture_register``
     - A capture after cancellation triggered by CAPTURE_CONTROL, read as above, and the
       statistics
   * - ``capture_full``
     - A capture after cancellation triggered by ``trig_in`` with 4,096 rows before the
       trigger, all 24,576 samples read. It runs outside CI with ``make capture-full`` (about
       30 minutes).
   * - ``stats_clip``
     - A composite at -8 dBFS with thresholds that leave clipped DAC samples and dropped peaks
       in both stages, every statistic against the model and CANCEL_ENERGY in mid-traffic
   * - ``polyphase_saturation``
     - 48 slots in manual gain mode with a composite 6 dB above DAC full scale, so that the
       polyphase branch sums pass 18 bits in both directions and the filter's saturation runs
       (Files below the coverage target, in the run records)
   * - ``agc_auto``
     - Automatic gain mode, 8 slots over 30 dB, ``BL = 1``: pins and read-back across the
       updates at periods 2,048 and 3,072
   * - ``agc_step``
     - As ``agc_auto`` with slot 5 stepping up by 20 dB in frame 300, inside the second block:
       the mixed update at 3,072 and the clean one at 4,096
   * - ``agc_hot``
     - Feedback on, ``g_min`` of 4096, slot 6 held 20 dB above its target: it is backed off at
       period 2,144, keeps the backoff at the update at 3,072, and no other slot is backed off
   * - ``agc_loss``
     - Every lane lost in frame 530, in the third block, and back at frame 610 with slot 4 (the
       strongest target) 20 dB higher: gains read back unchanged through the outage and until
       the first update of the new alignment, output exact from the realignment (zero until that
       update), no full-scale pin after the return
   * - ``agc_commit``
     - A commit in mid-traffic requested at segment period 2,387 that enables slot 8 and
       disables slot 2. For the alignment on frame 3 its 700 periods end exactly at the block
       end 3,072, so it switches at the update at 4,096, and a request one period later would
       switch at 5,120
   * - ``agc_commit_hold``
     - The same commit requested at segment period 1,915, before the ramp-up start, so it is
       pending at the first update and holds the ramp closed until it switches at the update
       at 4,096
   * - ``agc_commit_after_update``
     - The same commit requested at segment period 2,073. For the alignment on frame 3 that is
       datapath period 2,058, ten periods after the first update at 2,048 but before the output
       chain decides the ramp-up of that period, so the commit holds the ramp closed until it
       switches at the update at 4,096
   * - ``agc_commit_early``
     - The same commit requested at segment period 515, so its 700 periods end inside the
       second block, before the ramp-up start. It switches at once, at period 1,200 of the
       alignment, and the update at 2,048 already gives slot 8 its gain
   * - ``agc_commit_early_last``
     - The same commit requested at segment period 1,363, after block 0 has ended and after
       the run of its update has started. Its 700 periods end at 2,048, the first update, so
       it still switches at once, and the run is restarted with the new targets and enables. A
       request one period later would change 131,413 DAC samples
   * - ``agc_commit_early_next``
     - The same commit requested at segment period 1,364, one period too late to switch before
       the first update, so it waits for the block that ends at 3,072 and switches at the
       update at 4,096
   * - ``agc_commit_restart``
     - The same commit requested at segment period 1,100, while the controller's run of the
       first update is at slot 3. The run restarts with the new targets and enables, so slot 2
       keeps its gain and slot 8 gets one at 2,048
   * - ``agc_commit_late``
     - The same commit with the default ``BL = 3``, requested at segment period 5,460, so
       that its 700 periods end one period after the block end 6,144. It switches at the
       update at 10,240, and CONTROL[0] reads 1 for about 625 us after the request, the
       longest commit that the rule allows
   * - ``agc_hot_loss``
     - As ``agc_hot``, with every lane lost in frame 500 while slot 6 is backed off and back at
       frame 580 with the slot still hot. The backoff holds through the loss and the first
       update of the new alignment at 2,048 keeps it, so the output after the return is
       exact and has no full-scale pin
   * - ``slots52``
     - As ``slots48`` with all 52 slots enabled, so slots 48 to 51 sit on bins 22 to 25
   * - ``lane_loss52``, ``all_lane_loss52``, ``clock_loss52``
     - The three loss cases with 52 slots, so the lost frames and the restarted segments carry
       slots 48 to 51 as well
   * - ``commit_enable52``
     - 52 slots with slots 48 to 51 disabled, and a commit in mid-traffic in manual gain mode that
       enables them. Thresholds of 26,000 and 28,000 keep both stages cancelling across the
       switch, so pulses of both banks meet there.
   * - ``commit_disable52``
     - 52 slots and a commit in mid-traffic in manual gain mode that disables slots 48 to 51,
       with the same thresholds (see Commit map timing).
   * - ``commit_bin_swap``
     - 48 slots and a commit in mid-traffic in manual gain mode that swaps the bins of slots 20
       and 40, which travel in slot words 3 and 6 (see Commit map timing).
   * - ``commit_bin_swap_period0``, ``commit_disable52_period0``
     - As ``commit_bin_swap`` and ``commit_disable52`` with the request two periods later, so
       the switch follows word 8 of a period with ``P mod 3 = 0`` (see Commit map timing)
   * - ``commit_bin_swap_period2``, ``commit_disable52_period2``
     - As ``commit_bin_swap`` and ``commit_disable52`` with the request one period later, so
       the switch follows word 8 of a period with ``P mod 3 = 2``, the one with a single idle
       cycle before the next word 0 (see Commit map timing)
   * - ``agc_commit_mode_switch``
     - Automatic gain mode with the ramp open and a commit whose 700 periods end at period
       2,985, inside a block. CONTROL is written to manual gain mode while the commit waits for
       the block end, aimed so that manual gain mode starts at segment period 3,050 (see
       Configuration commit in mid-traffic and Commit map timing).
   * - ``mode_switch_dac_reset``
     - As ``agc_commit_mode_switch``, then RESET = 0x4 at frame 630, released at frame 634,
       written through the case's register writes. The case expects the output to ramp up
       again after the DAC restart, which the interface does not give (Outcomes of colliding
       requests), and the testbench does not model the ramp around such a RESET. It is a
       known miss
   * - ``stats_clip52``
     - As ``stats_clip`` with 52 slots, so the clip counters and the dropped peaks are compared
       with the model at 52 slots
   * - ``agc_auto52``
     - Automatic gain mode, 52 slots over 30 dB, ``BL = 2``: pins and read-back across the
       updates at periods 3,072 and 5,120. The block is longer than in ``agc_auto`` because a
       read-back round of 52 slots takes about 210 us, longer than the 133 us block of
       ``BL = 1``, and the Updates check then finds slots that were not read before the next
       update.
   * - ``agc_hot52``
     - Feedback on, ``g_min`` of 4096, ``BL = 2``, slot 48 held 20 dB above its target at
       -12.1 dBFS: it is backed off at period 3,168, keeps the backoff at the update at 5,120,
       and no other slot is backed off. FB_BUDGET is 1,296, the budget of Gain control and
       feedback (Feedback budget) for the 52-slot plan of the case. The other inputs follow
       the rule of the model's hot carrier run: drawn from -40 to -15 dBFS, held 3 dB inside
       the AGC range and at least 3 dB above the input at which the gain would reach
       ``g_min``, then rounded down to 0.1 dB. The statistics are compared with the model as
       well, CANCEL_ENERGY included, while the read-back rounds run.
   * - ``commit_enable52_gain``
     - As ``commit_enable52``, with the manual gains that the commit gives slots 48 to 51
       written with the first configuration (``gains_before_commit``), so each of the four
       slots reaches the pins from the first period in which the image enables it (see Commit
       map timing)
   * - ``readback_threshold52``
     - 52 slots in manual gain mode, nine commits that change no register, written as CONTROL
       in mid-traffic 150 frames apart, and 24 reads of SLOT_GAIN[20] back to back from 6
       frames after each write, 216 reads in all. Each commit stages every manual gain again,
       so the gain controller computes the hot thresholds while the reads run (see Read-back
       during threshold work)
   * - ``agc_commit_loss``
     - As ``agc_loss`` with the loss at frame 590 and the return at frame 670, and a commit
       requested at frame 428, after the ramp has opened, that changes only the bin of
       disabled slot 40. Its builder ends at frame 568, so it waits for the block end 3,072
       when the link is lost (see Commit through a loss)
   * - ``abort_after_dp_start``
     - A datapath reset that aborts the first alignment after its ``dp_start`` hand-over and
       just before its read start window. No read start may follow the abort, the output
       must match the model and the next alignment must give the target latency (see
       Aborted alignments)
   * - ``lane_random_chance_pass``
     - Lane 7 sends random data from bit 4 of frame 20. The seed, found by
       ``scripts/chance_pass_case.py``, makes frame 20 pass its CRC-4 and the next alignment
       word, so the model declares the loss 640 ticks after the first random bit. The output
       must be at zero within 983 ticks of that bit, and the run prints the tick from which it
       stays zero
   * - ``constant_slot``
     - 48 slots with eight of noise, and enabled slot 45 with the constant sample I = 565,
       Q = 0, then a link reset at frame 20. The link must come up again, with FRAMING_LOSSES
       at most 1 at the end
   * - ``constant_slot_disabled``
     - As ``constant_slot`` with 8 slots, and disabled slot 49 with I = -1862, Q = -1773
   * - ``tone_slot_skew``
     - 8 slots of noise, disabled slot 49 with a tone of amplitude 800 at 0.399 cycles per
       sample, lanes skewed by -31 to +26 bits against lane 0, and four link resets. Every
       realignment must be exact
   * - ``tone_slot_sign``
     - Enabled slot 32 with a tone of amplitude 1004 at 0.1 cycles per sample, whose samples
       change sign from frame to frame, every other slot zero, and four link resets at frames
       20, 71, 122 and 173, which fall at different places of the alignment pattern. Every
       realignment must be exact, with FRAMING_LOSSES 0 at the end
   * - ``static_lane0_first_commit``
     - 48 slots, of which only slot 32 is enabled and carries a signal, the constant sample
       I = 1247, Q = 256. Every other slot is sent as zero, so every lane 0 frame is the same
       and holds ``1101`` at bit 296, where a frame read from that bit passes the CRC. A board
       reset through ``rst_n`` at frame 20 makes the lanes hunt from the first commit after it,
       which falls between bits 0 and 296 of a lane 0 frame. The realignment (references for
       frames 726 to 749) must be exact at the target latency
   * - ``static_lane0_link_reset``
     - As ``static_lane0_first_commit``, with a link reset at frame 20 in place of the board
       reset
   * - ``static_lane5_link_reset``
     - As ``static_lane0_link_reset``, with slot 37 alone at I = -1081, Q = 372, which puts
       ``1101`` at bit 310 of every lane 5 frame
   * - ``seq_error_rearm``
     - As ``drift_underflow``, with the host clearing ERROR[4] and ERROR[6] after the
       realignment, an ERROR read that finds both clear, and the drift restarted at frame 215
       until a second underflow, after which both bits must read 1
   * - ``fifo_overflow_error``
     - As ``drift_overflow``, with ERROR[7] (slot FIFO write overflow) required at the end
   * - ``alarm_first_rampup_loss``
     - RAMP_STEP 8, so the first ramp-up takes 8,192 ticks, and every lane lost from frame 24
       while it runs, link back at frame 44. The alarm must be high after the ramp-down
       (``alarm_from_ramp_up``), and both segments hold their references on frames 0 to 5
   * - ``midperiod_start``
     - As ``drift_underflow`` with the word order probe (see Word order)
   * - ``lap_mask_after_abort``
     - A timebase reset whose realignment a loss of every lane aborts after its ``dp_start``
       hand-over, link back at frame 57. ERROR[5] must be set before the next read start
       (see Aborted alignments)
   * - ``reset_link_dac_link_last``
     - RESET 0x5 (link and DAC) from frame 20, then 0x1 about 9 us later, which releases the
       DAC, and 0 about 5 us after that. The output must ramp up again from the realigned frame
       at the target latency.
   * - ``reset_link_dac_dac_last``
     - As ``reset_link_dac_link_last`` with 0x4, so the link is released first, and with 0
       written 0.5 us after the 0x4 write, so that the DAC is released before the link is up
       again
   * - ``reset_link_dac_dac_held``
     - As ``reset_link_dac_dac_last`` with 0x4 written about 8 us after 0x5 and held 30 us,
       and 140 payload frames, so that the link comes up while the DAC is still held. The link
       must come up once and stay up (``link_up_once``), and the DAC's release must take its
       read start from that alignment on its 72-tick grid. The output must stay at zero until
       the DAC restart, ramp up after it and be exact from the end of the ramp at the target
       latency (see Realignment while the DAC domain is held)
   * - ``reset_timebase_dac_dac_held``
     - RESET 0xC (timebase and DAC) from frame 20, then 0x4 about 8 us later, which releases the
       timebase, and 0 about 34 us after that. No alignment can be made while the DAC domain is
       held, because the clk_dac phase is not known after a timebase reset (Fixed latency, DAC
       restart). ``status[1]`` must rise once from the timebase's release, at the latest after
       the DAC release, and stay high (``link_up_once``), and the output must return from the
       realigned frame at the target latency. The arming logic waits for the clk_dac phase, so
       the link is opened only after the DAC release
   * - ``reset_datapath_dac``
     - RESET 0x6 (datapath and DAC) from frame 20, released at once. The output must ramp up
       again after the datapath's own commit. The case fixes ``link_phase_ps``, because the
       two releases meet the DAC restart at some link phases only, and the phase that the case
       name gives misses it.
   * - ``reset_datapath_dac_datapath_last``
     - RESET 0x6, then 0x2 about 12 us later, which releases the DAC, and 0 about 4 us after
       that
   * - ``reset_datapath_dac_dac_last``
     - RESET 0x6, then 0x4 about 9 us later, which releases the datapath, and 0 about 5 us
       after that
   * - ``reset_datapath_stale_pulse``
     - Manual gain mode, 13 enabled slots of tones and noise at -3 dBFS, and thresholds of
       18,685 and 24,806, so that most peaks find every generator busy. Two commits of the same
       configuration at frames 20 and 200 leave a pulse in bank 0, then RESET = 0x2 is held
       4 us from frame 380. Stage 1 finds peaks just before the datapath's own commit switches,
       whose spans read bank 0. From the first ramp sample on the output must be that of the
       configuration alone. The realignment references cover frames 433 to 437 and 457 to 467,
       where the link comes up again. It is a known miss, because the reference runs the
       configuration from period 0 of the restart and does not converge with the image's
       output while the generators stay saturated
   * - ``reset_link_after_dp_start``
     - A link reset from frame 20, then a second link reset that takes hold 0.1 to 0.4 us after
       the ``dp_start`` hand-over of the realignment (``after_dp_start_us``), before composite
       sample 0 has left the filterbank, with its RESET bit set for about 3.9 us. ERROR[7:4]
       must read 0 at the end, and the alarm must stay low once the output is active again.
       The first reset leaves out the read after its release (``release_read``), so that the
       host is free for the second. The case fixes ``link_phase_ps`` and aborts the
       realignment (``abort_check``).
   * - ``reset_timebase_after_dp_start``
     - As ``reset_link_after_dp_start`` with a timebase reset as the second one
   * - ``agc_block0_error``
     - As ``agc_auto`` with RAMP_STEP 64 and one payload bit flipped on lane 5 in frame 100,
       inside AGC block 0 of the alignment. The update at period 2,048 is dropped and the first
       update applies at 3,072, so the output must ramp up from DAC sample 196,608 of the
       alignment, step by step, with no full-scale pin.
   * - ``control_commit_manual``
     - Manual gains with the feedback on and ``control_in_commit``, so that the first commit
       after the board reset is a single CONTROL write of 0xF. The output must match the
       model, and SLOT_GAIN of slots 0 and 7, read twice each in mid-traffic, the manual gain.

The full-size versions run outside CI with ``make top-long``: ``agc_auto_long``,
``agc_step_long``, ``agc_hot_long``, ``agc_loss_long`` and ``agc_commit_long`` use 48 slots and
the default ``BL = 3``, span two or three updates (a 20 dB step of slot 25, slot 39 held hot,
a loss with slot 47 returning 20 dB higher, a commit enabling slot 5 and disabling slot 30 at
the block end 6,144), and take 1,700 to 2,550 frames each. ``agc_auto52_long`` is the 52-slot
form of ``agc_auto_long`` with the default block, whose updates fall at 4,096 and 7,168, in
1,781 frames. The 1 ms settling figure of a step stays with the model run (Model gain
settling), because the pins only show whether the image follows the model.

Self-test
---------

``tb/top/stub_top.sv`` is a behavioural stand-in for the image with its pins and the probes
above. It uses the real clock generator, SPI port and registers, echoes the commit after
2,000 ``clk_ctl`` cycles, finds frame starts on lane 0, reports frame 3 to the probes 360 ticks
after its first bit and plays the model's file of that frame's phase so that DAC sample 223 of
frame 0 leaves the pins at the target latency. It handles cases without faults, resets or a
commit only. Its probes for the commit request and the bank swap stay at 0. Its status pins
follow the interface: in frame from the fourth frame start until the forwarded clock has
stopped for 100 ns, output active from the first sample while in frame, and the alarm once the
output has stopped after that.

``tb/top/selftest.py`` runs the smoke case with ``--short --stub`` once as it is, which must pass,
and once with each planted error, which must fail with the message that names it:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Error
     - Expected failure
   * - ``+stub_shift=2``, ``+stub_shift=-3``
     - output 2 ticks late, 3 ticks early
     - latency 2,302 or 2,297 ticks against 2,300
   * - ``+stub_phase=0``
     - file of the wrong phase
     - no shift matches
   * - ``+stub_flip=4000``
     - bit 0 of one sample inverted
     - one mismatch in the exact interval
   * - ``+stub_first_bit=200``
     - T0 reported 200 ticks late
     - alignment taken as frame 4
   * - ``+idle_gap=7000``
     - ticks 7,000 to 7,064 left out of the exact window
     - Idle output, 64 non-zero samples outside the windows
   * - ``+commit_limit_us=10``
     - commit limit of 10 us
     - Commit, the first commit not complete

A shift of one tick passes, as the latency check allows. The stand-in aligns once, so the
latency spread over several alignments is not exercised by the self-test.

Control register testbench
--------------------------

``tb/ctl/tb_ctl.sv`` tests ``spi_slave`` and ``regs`` alone through the same SPI host, with
behavioural stand-ins for the commit echo and the read-back path of the datapath. You run it
with ``tb/ctl/run.sh``. It checks the reset value of every register of the interface register
map, write and read-back of every writable register with their unused bits, that the values
reach the module's ports, the refused writes and the ERROR flags they set, RW1C clearing, the
fault bits ERROR[7:4] set on the rise of a one-cycle or lasting fault level and cleared while it
lasts, ERROR[7] cleared apart from ERROR[4] and set again by the next overflow, that read-only registers ignore writes, the slot enables above the BUILD count, the commit handshake
with its refused shadow writes and ignored second request, read-back answers, missing answers
and late answers, the capture index stepping, cut-short and over-long transactions, and a
control reset during a transaction followed by a transaction in the first cycle after it.

The capture buffer testbench ``tb/ctl/capture/tb_capture.sv`` drives ``capture`` alone the way
the register block does, and you run it with ``tb/ctl/capture/run.py``. Its tap after
cancellation carries the same samples 120 cycles later with its own valid, as the two stages
do, so a row written with the other tap's valid reads back out of order. Capture K arms with a
new source and tap during a run of clip events, which the old source must not turn into a
trigger.

Statistics and read-back testbench
----------------------------------

``tb/ctl/readback/tb_readback.sv`` connects ``spi_slave``, ``regs``, ``readback`` and
``dac_tx`` as the image does, with the clip counts crossing to clk_dp in their own bundle and a
stand-in for the slot gain unit that answers a set number of clk_dp cycles after its request.
You run it with ``tb/ctl/readback/run.py`` (``--planted`` adds the planted faults below). The
SPI host runs at 15 MHz.

.. list-table::
   :header-rows: 1

   * - Part
     - Passes when
   * - Clip counters
     - With both counters forced a few counts below all ones, every cycle of 0, 1 or 2
       full-scale samples per counter leaves them at the saturating sum, 100 cycles of full scale
       leave 0xFFFFFFFF, CLIP_EVEN and CLIP_ODD read 0xFFFFFFFF over SPI with ERROR clear,
       ``clip_counted`` rises for every cycle with a full-scale sample, also when saturated,
       and a DAC reset clears both counters
   * - Read-back at the bound
     - 80 SLOT_GAIN reads, started at steps of 0.61 ns across the 48.8 ns in which clk_ctl
       and clk_dp come back into step, with the answer 21 clk_dp cycles after the request,
       all return the gain with ERROR[2] clear. The sweep is repeated at four phases of
       clk_dp against clk_ctl, 1 ns apart
   * - Read-back beyond the bound
     - With answers 22, 23 and 25 cycles after the request, every read returns either the gain
       with ERROR[2] clear or 0xDEAD0000 with ERROR[2] set. At 22 cycles 6 of the 80 reads
       time out, at 25 cycles all of them
   * - Read-back at 14 MHz
     - A second build with SCK at 14 MHz answers every read with the answer 25 clk_dp cycles
       after the request, at the four phases of clk_dp

.. list-table:: Planted faults of ``--planted``
   :header-rows: 1

   * - Fault
     - Caught by
   * - the saturation of CLIP_EVEN removed in a copy of ``dac_tx``
     - the clip counter checks (CLIP_EVEN wraps to 1)
   * - ``regs`` judging the time-out on ``remote_busy`` of the cycle after the take, in a copy
     - the read-back checks beyond the bound (0xDEAD0000 with ERROR[2] clear)
   * - a bound of 22 clk_dp cycles
     - the read-back check at the bound

The slot gain unit's own answer time is measured by ``tb/gain/readback_time.py --case
automatic`` and ``--case manual`` (Slot power detectors and gain, Read-back and status). The
automatic case must stay within 21 cycles, and ``--planted`` reruns it with a bound of 20,
which must fail. The manual case must stay within 21 cycles as well, and its ``--planted``
run, with the controller served first, must fail.

Read-back during threshold work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level case ``readback_threshold52`` puts a real SPI read at 15 MHz in front of a real
slot gain unit while the gain controller computes hot thresholds for staged manual gains. Each
of its nine commits stages all 52 manual gains, and 24 reads of SLOT_GAIN[20] follow each
CONTROL write. Of the 216 reads, 146 answers met threshold work, the longest answer took 24
clk_dp cycles from the request, and 2 reads returned 0xDEAD0000 and set ERROR[2]. A trial with
one commit and 36 reads had 9 answers during threshold work, none longer than 21 cycles, and
twelve start offsets of 1 to 233 ticks gave the same result, so the case needs the nine
commits to meet the slow answers. It stays in CI as a known miss.

Link receiver testbench
-----------------------

``tb/link/run.py`` (CI check ``link-developer``) builds ``tb_link_rx``, ``tb_slot_fifo`` and
``tb_link_monitor`` in Verilator. ``tb/link/link_cases.py`` writes the receiver cases from the
transmitter of ``model/link.py``, with the slot words, frame toggles, link-ups, losses and bad
frame counts that the cycle reference ``tb/link/link_reference.py`` expects, and compares that
reference with the receiver of ``model/link.py``. ``tb_link_rx`` drives each case into
``link_rx`` and ``slot_fifo`` and compares every slot FIFO write, cycle and data, and every
event.

The case ``resets`` holds the link domain alone in reset twice while ``rst_dp`` stays low: for
79 clk_link cycles while the lanes hunt and confirm, and for 3 cycles in frame while the words
of a frame are being written. Lane 0's alignment word lies wholly in the first line after each
reset, and lanes 1 and 3 have theirs across the reset's end. In the reference nothing that the
receiver shows from the cycle after the first reset edge survives, no word written from the
first reset cycle on is accepted, the bad frame counts start again from zero, and the lanes
hunt from the first line after the reset. A take needs the word a frame back from the lines
after the reset, so the first candidates end in line 80 after the first line, and only where
the earlier word lies wholly in the first line. The receiver of ``model/link.py`` has no reset,
so this case is judged by the reference alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Nothing passes in reset
     - The slot FIFO accepts no write at a reset edge and its write pointer stays still. From
       the cycle after the first reset edge there is no slot FIFO write, link-up, loss, open
       FIFO, frame toggle or positioned lane word, and from a cycle later no lane is in frame.
   * - Lane word after the reset
     - No lane takes a candidate in the 81 cycles after the reset. In the 82nd, exactly the
       lanes that the reference lists take one: lanes 0 and 2 after both resets, and on payload
       words lane 16 after the first and lane 5 after the second.
   * - Slot FIFO read after the reset
     - The testbench holds its reads from the reset until the read side sees it, reads in
       every cycle while it does, and reads once in the first cycle after. The reads in reset
       are refused, and the read after takes the oldest word left from before the reset when
       one is left, which it is after the reset in frame.
   * - Return
     - The link comes up again after each reset at the reference's cycle (1,288 and 2,648),
       with the reference's slot words after it. A bad frame of lane 5 before the second reset
       is cleared from the count, and one of lane 9 after it is counted.
   * - Drop check
     - A lane that takes a candidate in the cycle in which it drops its alignment takes it at a
       later offset than the failed word, in this case or any other. The aligner's own assertion
       checks every take of a hunting or dropping lane against the candidates of its line.

Copies of the RTL in which the slot FIFO accepts a write in reset, the aligners' flags of the
line a frame back ignore the reset, the read side ignores the link reset, or the receiver's run
flop ignores the reset each fail the case.

The cases ``constant``, ``constant_lane`` and ``constant_lane0`` carry noise in three slots and a
constant sample in one, with no lane skew. The constant sample puts ``1101`` at the same bit of
every frame of its lanes. That payload word fails the CRC in ``constant``, passes it on lane 1
in ``constant_lane``, and passes it twice on lane 0 in ``constant_lane0``. No lane takes it,
because ``1101`` never follows itself in the pattern, and a lane that takes a static ``0010``
drops it within two frames (Link receiver, Lane alignment), before the deskew check, so these
cases reject no lane, and ``skew_beyond`` is the case that reaches the deskew reject. The case
``tone_skew`` carries a tone of 0.399 cycles per sample in every slot, with lane skews of -32 to
+28 ticks. Besides the slot words and events of every case, ``tb_link_rx`` compares each rise
of the receiver's reject vector with the reference's cycle and lanes.

The cases ``static_lane0`` and ``static_lane5`` send every slot as zero except one constant slot,
slot 32 at I = 1247, Q = 256 or slot 37 at I = -1081, Q = 372. Lane 0 then holds ``1101`` at bit
296 of every frame, or lane 5 at bit 310, and a frame read from that word passes the CRC in
every frame. A link reset makes the lanes hunt from bit 97 of frame 10, ahead of that word.
Before it writes either case, ``link_cases.py`` checks the reference against the stream sent.
Every frame released after the reset must start on each lane's own alignment word and carry the
slot samples sent, or the case generation fails.

The case ``relock_time`` measures how long the receiver takes to come up after a link reset. It
plays random slot samples with lane skews of -32 to +28 ticks and holds the link domain in reset
100 times, for 8 to 300 cycles each. Each reset starts 2 to 4 frames after the link-up that the
reference gives after the reset before it, or after the start of the case. For every reset,
``tb_link_rx`` counts the cycles on the RTL from the first line after the reset to the rise of
``link_up``. It then compares the median, the 90th percentile and the largest of the 100 counts
with the limit of Link receiver, Link-up time, and prints a pass or fail line for each. The
limit reaches the testbench as three ``relock_limit`` lines in the events file, each with a
percentile and its limit in lines. A reset with no link-up before the next one counts as beyond
every limit. The checks of the other cases, and the reset checks of the case ``resets``, apply
to this case as well. The case adds about 15 s to ``tb/link/run.py``, 9 s to write it and 6 s to simulate it in Verilator,
and about 7 minutes in Icarus.

The receiver of release 2.5 (commit 6d400d3) fails the case. Its link does not come up before
the next reset after any of the 100 resets. With the resets placed from the reference of that
release instead, it comes up a median of 53.3 frames after a reset, 74.3 frames at the 90th
percentile and 86.2 frames at the worst, and all three limit checks fail.

Hunt over a repeating payload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases ``hunt_constant``, ``hunt_tone`` and ``hunt_random`` send payload that comes back to
the same bits of every frame and hold the link domain in reset 320 times, for 8 to 40 cycles
each. The hunts are a whole number of frames and one line apart, so together they start once
at every line of the four frames of the alignment pattern. The lanes have no skew, and every
alignment word lies wholly in one line (bit offset 3).

.. list-table::
   :header-rows: 1

   * - Case
     - Slot samples
     - False offsets (K)
     - Limit
   * - ``hunt_constant``
     - Slot 32 at I = 41, Q = -1083 and every other slot zero. Lane 4 holds ``0010`` at bits
       104 and 119 of every frame, and its CRC ``0001`` reads ``0010`` with the first bit of
       the next frame before every ``0010`` alignment word.
     - 3 (lanes 4 and 8)
     - 821 lines (10.3 frames)
   * - ``hunt_tone``
     - A tone of 0.3 cycles per sample, amplitude 498 and phase 289.1 degrees at period 0, in
       slot 32, every other slot zero. Lane 4's CRC reads ``1001`` in every frame.
     - 4 (lane 4, bits 113, 116, 314 and 317)
     - 981 lines (12.3 frames)
   * - ``hunt_random``
     - Ten sets of 20 random constant samples, one in a random column of each lane with every
       other sample zero, each set over 32 of the resets.
     - up to 6
     - 1,301 lines (16.3 frames)

Every hunt must bring the link up within 341 + 160 K lines of its first line. K is the
largest number of bit offsets, other than the alignment word's, at which a frame of one lane
holds a candidate. The limit adds up as follows:

- The first candidate on a lane's own alignment word ends in line 160 at the latest, because
  the word a frame back must lie wholly in the lines after the reset.
- A lane takes each false offset at most once before its own word, which is a candidate in
  every frame, and it drops it at the first or second check after the take (Link receiver,
  Link-up time). That costs 160 lines for each.
- Two more words bring the lane into frame, another 160 lines.
- ``link_up`` rises 13 cycles after lane 0's alignment word, which ends at most 8 lines after
  the fourth word of the last lane (Link up and loss of framing, Timebase outputs and
  latency), another 21 lines.

``link_cases.py`` counts K from the stream, and it fails if a false candidate passes both
checks after its take, because the limit would not hold for it. The limit reaches the
testbench as a fourth ``relock_limit`` line, for the worst of the 320 resets, beside the three
figures of Link-up time. Each hunt has its limit and two frames more before the next reset,
so that a frame is written after a link-up at the limit.
``link_cases.py`` prints the reference's link-up times for these cases and leaves the judgement
to the testbench.

These cases also write the frames sent as slot words into a ``.sent`` file, which a ``sent``
line of the events file announces. ``tb_link_rx`` then compares every frame that the receiver
writes, word by word, with those frames, so a lane in frame off its own alignment word fails
the case even where the reference has it there too.

A receiver whose lanes hunt on from the words that end in the line after a failed alignment
word fails all three cases. Its link does not come up before the next reset after 218 of the
320 resets of ``hunt_constant``, 158 of ``hunt_tone`` and 115 of ``hunt_random``, because a lane
drops a false candidate in the line that holds its own alignment word and so skips that word
every four frames. ``tb/link/run.py`` plays the three cases only when they are named, as the CI
check ``link-hunt`` does. That check takes about 3 minutes, of which about 35 s write the cases.

Output section benches
----------------------

``tb/out/run.py`` runs the timebase bench ``tb_timebase`` and the output bench ``tb_output``
(CI check ``output-developer``), and with ``--aborts`` only the timebase bench's aborts (CI
check ``timebase-aborts``).

RAMP_STEP write during a ramp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every run of ``tb_output`` the bench reads the six ramp gains of each clk_dp cycle half a
cycle after its edge and checks that every sample of a rising cycle adds the same step, apart
from a sample clamped at full scale. ``+step_change=C,V`` changes the step input to ``V`` one
and a third ticks after clk_dp edge ``C``, which stands for a RAMP_STEP write that reaches the
output chain in the middle of a ramp. The bench then checks that the old step holds up to the
change and the new one from a cycle that starts within four clk_dp edges of it, and it does not
compare the DAC samples or the clip counts, whose vectors hold one step. The runner plays the
vectors of seed 1 (step 64, a ramp of 171 cycles) with the step changed to 199 after the edges
3, 2 and 1 before the ramp's first rising cycle, at it, 1 and 2 after it and 40 after it. All
seven runs pass. The cycle that starts a ramp takes its steps one edge earlier than a running
ramp, so a change three edges before the start first shows in the cycle after it.

A copy of ``output_chain`` that forms the multiples 4 to 6 of the step from a register one cycle
late fails the check: with the change at the ramp start and 40 cycles into the ramp, one cycle
each rises by 199, 199, 199, -341, 64 and 64. The copy is not committed. The crossing of
RAMP_STEP from clk_ctl is not part of this bench.

Sample 0 check
~~~~~~~~~~~~~~

Two more runs of ``tb_output`` play the vectors of seed 1 with ``+gap=20``, which brings the
stream 20 cycles after the place of sample 0, with no valid word in between. With the alignment
lasting, ``schedule_error`` must rise. With ``+end=3``, which drops ``alignment_active`` 3
cycles after ``dp_start``, it must stay low. Neither run compares the DAC samples.

Start windows after an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``+aborts`` the timebase bench aligns 84 times and aborts each alignment in ``SCHEDULE``,
by dropping ``align_request`` or by a datapath reset, which the clk_dp state sees as a slip.
The cause comes at half a tick after the clk_ts edge at which the late count stands 16 to -4
cycles before the match of the ``dp_start`` window or of the read window. The abort takes
effect at the clk_dp edge at which the state reads ``IDLE``. The check fails when
``dp_start_early`` or ``rd_start`` rises after that edge. A window taken by that edge itself is
printed and counted apart, because the clk_ts side cannot learn of the abort before it.

.. list-table::
   :header-rows: 1

   * - RTL
     - Aborts with a window taken after the abort
     - Taken at the abort edge
     - Latest window after the abort
   * - neither window gated (an earlier run, not repeated)
     - 21 of 84
     - 7
     - 28.7 ns
   * - ``dp_start`` window gated (commit 6962959)
     - 17 of 84, all of them the read window
     - 2
     - 28.7 ns
   * - both windows gated (``read_open``, this tree)
     - 0 of 84
     - 2, both the read window
     - none

The two windows taken at the abort edge in this tree are read windows whose clk_dac edge falls
on the clk_dp edge at which the state leaves, so they sample the gate before it closes.

The ``+aborts`` run then aborts an alignment after its ``dp_start`` hand-over between two
alignments, 54 times (Output section, DAC FIFO). The first alignment leaves the read side on its
schedule, the second is dropped 10 to 94 clk_ts cycles after its ``dp_start`` and its run is
written with no read start, and the third is moved by 0 to 17 clk_dac cycles against the first.
The check fails when a sample of the aborted run reaches the pins, when a sample of the third
run comes ahead of its sample 0 or out of order, when the DAC FIFO ``error`` rises, or when the
third latency is off. This tree passes all 54 runs. Commit 6962959, and this tree without the
read side's stop at a row of another run, each failed 6, where the old schedule sent the third
run's first samples once ahead of sample 0.

Last, the ``+aborts`` run ends 36 alignments while a DAC restart waits. Each alignment reaches
``ALIGNED``, the DAC domain goes into reset, and once the state is in ``RESTART`` the alignment
is ended by a dropped ``align_request``, a datapath reset or a timebase reset, 12 times each.
The DAC domain is released before the other reset in half of the runs and after it in the
rest. The next alignment must then reach ``ALIGNED`` with sample 223 at the pins at the target
latency, every sample in order and no rise of the DAC FIFO ``error``. This tree passes all 36.

Alignment while the DAC domain is held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timebase bench makes 36 alignments while the DAC domain is held in reset, 12 for each
placement of the clk_dp and clk_dac edges. Each starts from an alignment that has reached
``ALIGNED``. The bench resets the DAC domain, drops ``align_request`` and stops the link as a
link reset does, and then requests the next alignment with the DAC domain still held. It
releases the DAC domain 0 to 216 clk_ts cycles (in steps of 24) after the state has reached
``SCHEDULE``, or 700 or 2,500 cycles after it, so the release falls before the ``dp_start``
match, between the two matches or after the read window. The check fails when the state does
not reach ``SCHEDULE``, when ``armed`` rises more than once, when ``align_error``, ``fire_error``
or the DAC FIFO ``error`` rises, when ``dp_dac_phase_known`` is low in any clk_dp cycle, when
the state is not ``ALIGNED`` after the release, when two samples leave the pins at different
offsets from their sample numbers, or when sample 223 leaves outside the range that the link
constant gives. This tree passes all 36. The timebase of release 2.5 fails all 36, each with 24
to 40 alignments that end in ``align_error`` before the DAC release. A copy of the timebase
whose ``dp_dac_phase_known`` gives the present clk_dac lock (not committed) fails all 36 as
well.

A second run resets the timebase, the datapath and the DAC domain together, releases the first
two and requests an alignment with the DAC domain still held. The clk_dac phase is then not
known, so that alignment must end in ``align_error``, and the alignment after the DAC release
must reach ``ALIGNED`` with sample 223 at the target latency. ``dp_dac_phase_known`` must be
low in every clk_dp cycle from the timebase release to the DAC release, and must rise within 40
clk_ts cycles of the DAC release, with ``dac_locked`` already high. This tree gives 17 cycles.
A copy of the timebase that accepts any clk_dac that is not locked (not committed) fails the
first check, and a copy that ties ``dp_dac_phase_known`` high fails both of these checks.

Netlist smoke test
------------------

``make netlist`` runs the ``smoke`` case on the synthesized image instead of the RTL, bit for bit
against the model as before. You can run any other case the same way with::

    tb/top/run_top.py <case> --netlist

``tb/netlist/netlist.py`` runs ``flow/build.py synth``, so the netlist is the one that the image
build packs, and writes it as Verilog with ``write_verilog -noattr`` under the module name
``ifagg_netlist``. The simulator then takes the cell models that Yosys installs
(``common_sim.vh`` and ``ccu2c_sim.vh`` from ``yosys-config --datdir``, read in place) and models
of its own for the three primitives that Yosys gives no simulation model:

.. list-table::
   :header-rows: 1

   * - File
     - Primitive
     - Source and limits
   * - ``tb/netlist/MULT18X18D.sv``
     - MULT18X18D
     - ECP5 and ECP5-5G sysDSP Usage Guide, section MULT18X18D. Input, pipeline and output
       registers with their clock, enable and reset selection, signed or unsigned operands.
       The shift and cascade paths, dynamic operand sources and the high-speed clock stop the
       simulation.
   * - ``tb/netlist/EBR.sv``
     - DP16KD, PDPW16KD
     - ECP5 and ECP5-5G Memory Usage Guide, sections True Dual-Port RAM and Pseudo Dual-Port
       RAM. Widths of 1 to 18 bits per port, the 36-bit pseudo dual-port mode, byte enables,
       the three write modes, the output register, chip select decoding and ``INITVAL``
       contents.

The I/O and clock primitives keep their models in ``tb/ecp5/``. The 36-bit mode of DP16KD writes
``{DIB, DIA}`` on port A and reads ``{DOB, DOA}`` on port B, which is how Yosys maps it (read
from the net names of the netlist), and a read on one port of the address that the other port
writes on the same edge returns the old word, which the slot FIFO's delay line relies on. Neither
is stated in the usage guide, so both are assumptions of the model.

``tb/netlist/netlist_top.sv`` is a module ``ifagg_top`` that wraps the netlist and places the
probes of the Probes table under their usual names, taken from the flattened names that Yosys
keeps (``\u_timebase.armed``, for example). Synthesis merges ``commit_request`` into its load,
so the wrapper rebuilds it from ``settled``, ``commit_level`` and ``commit_level_d``. The
netlist is about 60 MB of Verilog, Verilator takes 15 to 17 minutes to build it on four cores,
and the smoke case then simulates in about a minute, so the test runs outside CI.

CI runs the shorter check ``tb/netlist/primitives.py --plants`` instead (about 80 s). It
synthesizes ``tb/netlist/primitive_modes.sv``, which holds each use of the block RAMs and
multipliers that the image makes (the 36-bit pseudo dual-port delay line, the 18-bit and 36-bit
tables with contents, a table read held at zero in reset, a 2-bit RAM on two clocks, the frame
hold RAM, the filterbank multiplier and inferred signed and unsigned products), with the image's
``synth_ecp5`` options, and fails unless the netlist uses DP16KD at 2, 18 and 36 bits, PDPW16KD
and MULT18X18D. It then runs the netlist against the RTL for 20,000 cycles of random inputs and
compares every output. With ``--plants`` it repeats the run with each of four faults planted in
copies of the models (36-bit read halves swapped, output register skipped, contents read at an
18-bit stride, A operand taken as unsigned), and fails unless each one is caught.

Four-state run
--------------

``make fourstate`` runs the image in Icarus Verilog, where a flip-flop without a reset and a block
RAM that was never written read as unknown, and checks that no control output or status pin is
unknown once its domain has left reset. ``tb/fourstate/run.py`` elaborates the RTL with
``read_slang`` as the image build does (``SYNTHESIS`` defined, so the MULT18X18D and PDPW16KD
instances stay) and writes it as plain Verilog after ``proc`` and ``bwmuxmap``, because Icarus 13
cannot compile the RTL itself (``inside``, array slices on ports, packed array parameters). The
primitives run on the models in ``tb/ecp5/`` and ``tb/netlist/``. Icarus 13 aborts when it
compares string parameters of different lengths, so the runner compiles copies of the
``tb/ecp5/`` models whose ``parameter string`` declarations lose their type.

``tb/fourstate/tb_fourstate.sv`` pulls ``rst_n`` low just after time 0 and releases it after
1 us, waits for PLL lock, reads ID, writes the register script of the ``smoke`` case cut with
``--short`` and commits it, plays the case's link vectors with ``link_driver`` and runs 20 us
past their end. It watches these signals from the first clock edge after their domain's reset
falls, on every change and once at that edge:

.. list-table::
   :header-rows: 1

   * - Signals
     - Watched from
   * - ``status[3:0]``, ``spi_miso``, the five domain resets
     - the end of the control reset
   * - ``dac_dci``, ``dac_d``
     - the end of the DAC reset

The run fails on any unknown value in them, on a commit that does not complete within 60 polls,
on a missing PLL lock and on an ID or STATUS read with unknown bits. It ends with the line
``N passed, N failed``. The netlist of the image is about 12 MB of Verilog, and Icarus takes
about 7 minutes to compile it and about 13 minutes to simulate the 278 us of the run, so the run
stays outside CI.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--zero-rams``
     - Starts every array of 16 words or more at zero, as the configuration does in the device,
       to tell an unknown from a RAM apart from one from a flip-flop
   * - ``--plusarg=+dump_from_us=T``
     - Writes ``build/fourstate/fourstate.vcd`` from ``T`` us for 1 us, or up to
       ``+dump_to_us``
   * - ``--rtl DIR``
     - Tests the RTL in ``DIR``

Line coverage
-------------

``make coverage`` runs every CI testbench outside ``tb/top`` and every case folder in
``tests/cases/`` with Verilator line coverage of the RTL, merges the results and writes
``runs/coverage.md``. A case that CI runs is run as CI runs it, a long case whose read-back
needs its full length (``FULL_LENGTH`` in the script) at that length, and any other case folder
with ``--short``. ``scripts/coverage.py`` puts ``scripts/verilator_line_coverage.py`` first on
the path under the name ``verilator``, so the runners build with ``--coverage-line`` without a
change of their own. The wrapper leaves the testbench files uninstrumented, because Verilator
5.046 writes C++ that does not compile for a fork in an instrumented testbench task, and it gives
each simulator a coverage file of its own. The instance paths are dropped before the merge, so
each RTL line counts once however many testbenches compile it.

The target fails when a run fails that is not a known miss, when a run leaves no coverage file,
or when fewer than 90% of the RTL lines are covered. ``runs/coverage.md`` gives the figure, the
figure with partly covered lines counted as missed, the coverage points, every run, the figure of
each RTL folder and the uncovered lines of each file. Lines of functions that only compute
parameters show as uncovered, because they run at elaboration.

Full-length runs
----------------

``make full`` runs the long forms of the top-level cases, listed in ``FULL_CASES`` in the
``Makefile``, with ``scripts/full_runs.py``. Each runs through ``run_top.py`` with all of its
checks, and the script adds these of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Slot FIFO
     - in a case without faults or resets, the slot FIFO overflows or underflows. ``tb_top``
       counts both at the end of every run (line ``slot FIFO: N overflows, N underflows``, from
       the probes ``u_dut.fifo_overflow`` and ``u_dut.fifo_rd_underflow``), and a log without
       that line fails.
   * - Alarm
     - in a case without faults or resets, ``status[3]`` rises before the line ``link stream
       ended``, or is not high at its last edge after that line, or the log holds no
       ``status[3]`` line or no end of the stream. The output ramps down when the stream ends,
       so the interface wants the pin high from then on. While the stream runs, only the drift alarm or
       an ERROR bit raises the pin, and either fails the case.
   * - Fault bits
     - in a case without faults or resets, ERROR[7:4] read at the end of the run is not zero,
       or the log holds no ``ERROR register`` line. The DAC FIFO has no probe of its own, but
       an overflow or underflow breaks its lap tags within one run, which sets ERROR[5]. A slot
       FIFO underflow sets ERROR[4], a slot FIFO overflow ERROR[7], and the datapath's late and
       sequence flags set ERROR[6].
   * - Clip counters
     - a case with ``testbench.statistics`` shows no comparison of CLIP_EVEN and CLIP_ODD with
       the model

The summary table, with the clip counters against the model where they were read, goes to
``build/full/summary.md``. ``--rtl DIR`` passes a copy of the RTL to every run, for example
one with a planted bug.

.. list-table::
   :header-rows: 1

   * - Case
     - Length
   * - ``slots48_long``
     - 48 slots over 30 dB at full load, manual gains, 1,536 payload frames (1.0 ms)
   * - ``slots52_long``
     - 52 slots over 30 dB at full load, manual gains, 1,536 payload frames (1.0 ms), with the
       statistics against the model

Clock stops at low targets
--------------------------

``make clock-stop`` runs ``scripts/clock_stop_sweep.py``, which copies ``clock_loss`` into
``build/clock-stop/cases/`` with other latency targets, stop bits and link phases and runs each
copy through ``run_top.py``. Group ``aligned`` has no wander (targets 1,936 to 2,160 ticks, 8
stop bits, 4 link phases), and group ``drift`` moves the link about 44 ticks late between the
alignment and the stop (targets 1,992 to 2,104 ticks, 4 stop bits, 2 link phases). Each run
has the case's own stop and the stop at the end of the stream. The script fails when a run
fails or its log cannot be read, when a run counts a loss of framing or other than two clock
losses, when ERROR[4] disagrees with the testbench's underflow count, or when ERROR[4] is set
above the bound of Fixed latency (Clock stop), 2,026 ticks for ``aligned`` and 2,076 for
``drift``. ``--bound-aligned`` and ``--bound-drift`` set other bounds.

The DAC pin buffer of ``tb_top`` holds 2^21 ticks (4.3 ms), which bounds the length of a case.

Commit map timing
-----------------

``commit_disable52`` and ``commit_bin_swap`` showed that a commit in manual gain mode switched
the slot map one period early for the later slot words. ``dp_control`` switched the committed
enables and bins at the end of the last period before the switch as the slot FIFO side counts
it, while the gained words of that period were still in ``slot_gain``. In both cases the new
map arrived while word 3 of datapath period 1,015 was at the frame assembler's input, so words
3 to 8 of that period (slots 18 to 51) were placed with the new map, one period before the
model and the rule of Synthesis filterbank (Operation). The pins of each case equalled, sample
for sample, a model run in which the map of words 3 to 8 changes one period early, while the
gains and the pulse bank changed on time. ``commit_bin_swap`` failed in the same way on the RTL
of release 1.1.

.. list-table::
   :header-rows: 1

   * - Case
     - Mismatches before the fix
     - Against the model with the early map
     - After the fix
   * - ``commit_disable52``
     - 537, DAC samples 65,919 to 66,513
     - 0
     - 0
   * - ``commit_bin_swap``
     - 419, DAC samples 65,921 to 66,367
     - 0
     - 0

The filterbank now takes its own copy of the map from ``dp_control``, loaded ``SLOT_GAIN_PIPE``
cycles after an immediate switch, and at once for a switch at a gain update, which already
comes with the slot gain unit's last output word of the old period. ``ifagg_top`` asserts in
simulation that the filterbank's map changes only between two periods at its input. With the
copy loaded two cycles after an immediate switch, ``commit_disable52`` stops on that assertion.
``commit_enable52`` passes with or without the fix, because the gains of slots 48 to 51 are
zero until the switch. Both failing commits fell in a period of ``P mod 3 = 1``.

An immediate switch follows the read of word 8 in cycle ``c`` by one cycle, and the filterbank
then takes the new map in cycle ``c + 8``. Word 8 of the old period reaches the assembler in
``c + 7`` and word 0 of the next one in ``c + 10`` after a period with ``P mod 3`` of 0 or 1,
but in ``c + 9`` after a period with ``P mod 3 = 2``, because the superframe leaves one idle
cycle there. ``MAP_DELAY`` can therefore be 6 to 8 in the first two periods and only 6 or 7
in the third. The ``_period0`` and ``_period2`` cases place the switch after the other two
period lengths. Their run logs print the bank swap, two cycles after the read of word 8, in
cycle 10 of datapath period 1,017 and in cycle 0 of period 1,017 (after period 1,016).

.. list-table::
   :header-rows: 1

   * - ``MAP_DELAY``
     - ``commit_bin_swap``, ``commit_disable52``
     - ``_period0`` cases
     - ``_period2`` cases
   * - 2
     - assertion
     - assertion
     - assertion
   * - 6 (the image)
     - pass
     - pass
     - pass
   * - 7
     - pass
     - pass
     - pass
   * - 8
     - pass
     - pass
     - assertion

With ``MAP_DELAY`` at 8 and the assertion removed, ``commit_bin_swap_period2`` passes against
the model, because the word that takes the old map is word 0 (slots 0 to 5), which the commit
does not change. In these cases only the assertion sees a map that lands one word late.

A switch at once is taken only in the cycle after a period tick (``switch_tick`` in
``dp_control``), whichever way the commit reaches it. Before, a commit that went back from
``WAIT_BLOCK`` to ``BUILD`` switched in whatever cycle the switch-at-once flag rose.
``agc_commit_mode_switch`` showed this with the datapath running and the output open. The host
sets manual gain mode while the commit waits for its block end, and ``ifagg_top`` stopped on
the map assertion at 628.49 us, 4.7 us after that CONTROL write. With the fix the image
switches after the read of word 8 of the period before ``manual_period``, and the case, whose
write is aimed at ``manual_period`` 3,050 (segment periods), matches the model on every DAC
sample and SLOT_GAIN read. The same path was taken when ``before_update`` rose at a
``dp_start`` with a commit already waiting in ``WAIT_BLOCK``, which switched 3 cycles after
``dp_start``, and a commit whose last build tick was an idle tick in the ``dp_start`` cycle
switched 1 cycle after it. The unit testbench ``tb/unit/dp_control`` places a switch on each of
these and checks that it now comes 9 cycles after ``dp_start``, after the read of word 8 of
period 0. The RTL before the fix fails these checks. No top-level case places a switch there,
because a case cannot combine a commit with a loss or a domain reset. A link reset can also
stop the slot FIFO reads in mid-period, and the assertion then treats any later map change
before the next word as inside a period.

Enable timing
~~~~~~~~~~~~~

``commit_enable52_gain`` writes the manual gains that the commit gives slots 48 to 51 with the
first configuration, while the slots are still disabled. The gain of a disabled slot never
reaches the filterbank, so the model's reference holds, and each slot then shows at the pins
from the period in which its enable takes effect. The case was run on two copies of the RTL
with the map assertion removed, one that loads the filterbank's map two cycles after an
immediate switch instead of six (words 3 to 8 of the last old period, slots 48 to 51 among
them, take the new map one period early) and one that loads it 17 cycles after the switch (a
period late).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``commit_enable52_gain``, exact interval of 114,240 samples
   * - this tree
     - 0 mismatches
   * - map two cycles after the switch
     - 467 mismatches
   * - map 17 cycles after the switch
     - 452 mismatches

Commit through a loss
~~~~~~~~~~~~~~~~~~~~~

``agc_commit_loss`` requests a commit in automatic gain mode whose builder ends inside a block,
so it waits for the block end, and loses every lane before that block end. The commit changes
only the bin of disabled slot 40, which never reaches the pins, so the model's reference holds
without the commit, and the map assertion of ``ifagg_top`` judges where the map changes. A
planned CONTROL write with bit 0 set makes the testbench print the first pulse bank swap after
it and check that CONTROL[0] reads 0 at the end.

The image does not carry the commit through the loss. Once the ramp is at zero with the link
down, the switch-at-once flag rises (``hold`` and ``ramp_zero``), and the commit switches
during the outage, 2 us after the loss (pulse bank swap at 606.54 us). The pins then equal the
model in both segments. A copy of the RTL before the switch fix that takes the flag from ``hold`` only before the
datapath has first started, so that the commit waits through the outage and switches when
``before_update`` rises at the next ``dp_start``, stopped on the map assertion at 661.38 us,
just after the return. This is the second path of design review row 52, which had been worked
by hand only. The copy is not committed, and the same copy of the fixed RTL was not run. A commit whose change reaches the pins across a loss
needs a model that combines a commit with a fault, which ``model.stimulus`` refuses.

Bit identity with release 2.1
-----------------------------

With slots 48 to 51 off, the DAC output of this release must be bit-identical to that of release
2.1 (commit 2594f8d, BUILD 52), apart from the cases that a fault fixed since changes. ``make
identity`` runs ``scripts/identity.py``, which plays every top-level case on both RTL trees and
compares the two DAC outputs sample by sample.

The script makes a git worktree of commit 2594f8d in ``build/release-2594f8d``, or reuses one
that is clean and at that commit. The top-level cases are the folders of ``tests/cases`` whose
``case.json`` names no ``top``, which leaves out the place and route cases. Each case is run
twice with ``--dump-dac`` and ``--build 52``, once with ``--tag 2594f8d`` and once with ``--tag
head``. Where the release tree holds the case folder unchanged, its run uses the release
tree's own ``run_top.py``, testbench and model, so that each tree is judged against its own
model. A case that the release tree does not hold, or holds in another form, runs on this
tree's testbench and vectors with the release RTL and ``--release-words``, because the release
RTL frames on ``1101`` in every frame only. The table marks these cases.

A case in which release 2.1 is wrong must differ, or stop early on the release side, with the
release run failing its own checks and this tree's run passing. ``KNOWN_DIFFERENCES`` in the
script names each with its fault, and any other outcome fails the target. A case whose output
moves with a change that both trees make correctly against their own models is listed in
``ACCEPTED_DIFFERENCES`` and must differ with both runs passing. A release run on this tree's
testbench whose failed checks all match ``RELEASE_CHECK_FAILURES`` (by the check's text) counts
as passing the rest, and the script prints the reasons. An entry can be bound to named cases.
Such entries explain the checks that this tree's testbench times for its own relink, and the
LANE_ERRORS check of ``lane_random_chance_pass``. A failed check of any other kind fails the
target. A known miss of this tree (``KNOWN_MISSES``) is not compared.

.. list-table:: Differences from release 2.1
   :header-rows: 1

   * - Cases
     - Kind
     - Cause
   * - ``lane_loss``, ``lane_loss52``
     - accepted
     - A frame that fails both checks is loss of framing, so the ramp closes 320 ticks
       earlier (design review row 19)
   * - ``abort_after_dp_start``, ``drift_overflow``, ``drift_underflow``,
       ``fifo_overflow_error``, ``lane_delay_midtraffic``, ``latency_sweep``,
       ``reset_commit``, ``reset_control``, ``reset_link_after_dp_start``,
       ``reset_second_segment``, ``reset_timebase_after_dp_start``, ``resets``,
       ``seq_error_rearm``, ``tone_slot_sign``
     - accepted
     - After a reset or loss the link comes up at another tick, from 1,928 ticks earlier to 632
       ticks later, because the hunt takes a candidate only where the word a frame back is the
       word before it in the pattern (design review row 109). ``reset_control`` also loses
       the 9 samples after a forced board reset (row 96)
   * - ``agc_block0_error``, ``board_reset``, ``control_commit_manual``
     - known
     - Release 2.1 steps to full gain, holds the pins in reset, or commits no gains (design
       review rows 91, 96 and 92)
   * - ``reset_datapath_dac``, ``reset_datapath_dac_dac_last``, ``reset_link_dac_dac_last``,
       ``reset_link_dac_link_last``
     - known
     - Release 2.1 sends zeros after the realignment (design review row 90)
   * - ``constant_slot``, ``constant_slot_disabled``, ``tone_slot_skew``
     - known
     - Release 2.1 takes a payload word in every hunt (design review row 93)
   * - ``static_lane0_first_commit``, ``static_lane0_link_reset``, ``static_lane5_link_reset``
     - known
     - Release 2.1 takes the static payload word, so its link does not stay up after the
       reset (design review row 94, and row 96 for the board reset)
   * - ``lap_mask_after_abort``, ``midperiod_start``, ``mode_switch_dac_reset``,
       ``reset_datapath_stale_pulse``
     - not run
     - Known misses of this tree (design review rows 78, 88, 103 and 110)

The first link-up of every case comes on frame 3 on both trees, and every case that the table
does not list is identical. The relinks of the accepted cases come mostly earlier than
release 2.1's. In ``tone_slot_sign`` the first relink comes at the same tick and the other three
up to 632 ticks later. Where the two alignments after a relink lie an odd number of frames apart,
the outputs differ up to the next realignment, because the datapath numbers its periods from the
alignment and the odd-bin sign follows (design review row 20). The entries in the script give
the relink ticks of both trees as read from the logs, and the script does not check them.

In ``reset_link_after_dp_start`` and ``reset_timebase_after_dp_start`` the second RESET is timed
0.3 us after this tree's second ``dp_start`` hand-over. Release 2.1 is still hunting after the
first reset at that time, so on its side the reset takes hold 26.9 us after its only hand-over
and the hand-over check fails. A ``RELEASE_CHECK_FAILURES`` entry bound to the two cases
explains that check alone. ``reset_datapath_dac_datapath_last`` is identical, because both
trees come up again at tick 20,183 on frame 63. ``lane_random_chance_pass`` is identical as
well. Its release run fails only LANE_ERRORS, because the word after frame 20 reads ``0010``
and release 2.1 expects ``1101`` there.

The dump holds one line per run of equal samples on consecutive ticks, with the first tick, the
value in hex and the number of samples, and ends with the line ``end N`` of the sample count.
The testbench writes that line only when its sequence ends, so a crash or a time-out leaves a
dump without it. The ticks are those of the DAC pin axis (Alignment frame and time axis), and
before the forwarded clock starts they count from time 0.

.. list-table::
   :header-rows: 1

   * - Result
     - When
   * - identical
     - Every sample and its tick agree, and both dumps hold the same number of samples
   * - differing
     - A sample or its tick differs (the first is printed with its index, both ticks and both
       values), or the sample counts differ
   * - incomplete
     - A dump is missing, empty, unreadable or lacks its closing line, or the two runs did not
       play the same stimuli (see below)

Two runs play the same stimuli when their register scripts (``spi.txt``) and plans
(``plan.txt``) are equal and their link vectors (``link_tb.hex``) differ only in alignment
words. The model's declared tick of a loss, which the testbench only prints, is left out of the
plan's compare. This tree's plan may hold realignment references (``realign`` lines) for more
frames after a reset than the release's, because its realignment ranges are set for its own
hunt, and the extra lines are left out too. A ``realign`` line of the release side that this side lacks is a difference. Release 2.1 sends ``1101`` in every frame, and this tree follows the alignment
pattern (Link and frame format, Lane frame), so a word may read ``1101`` on the release side and
``0010`` on this tree's side. It must start at one of the lane's frame starts, which are taken
from the segments and skews of each run's ``meta.json`` and must agree between the two runs.
Ticks with the link clock stopped are left out of a word. Any other difference, such as a
payload or CRC bit, another word, a skew or a clock stop on one side only, makes the case
incomplete, and the reason names the lane and tick. The tests in ``tests/identity`` (CI check
``identity-stimuli``) plant each kind of difference in a generated pair of link vectors, and
check that ``--release-words`` changes nothing but alignment words in ``lane_loss`` and
``clock_loss``.

Each run's own verdict is reported as well. The target passes only when every case it runs is
identical, a known difference or an accepted difference and every other run passes its own
checks, or fails only explained checks on the release side, and it ends with the line ``identity: N
identical, N known differences, N accepted differences, N differing, N incomplete, N not run``. The table goes to
``build/identity/summary.md``. You can name cases on the command line to run only those.

``--jobs N`` sets the runs side by side (4, or ``IDENTITY_JOBS`` of ``make identity``) and
``--timeout S`` the wall-clock limit of each run (7200 s).

``--planted`` compares ``rtl/`` with a copy that carries a planted difference, on ``smoke``, and
``--plant-release`` puts the same difference into the release side of the full target. The
planted difference is made in a copy in ``build/identity/``. Its DAC transmitter inverts bit 0
of the sample on wire lane 0 in one ``clk_dac`` cycle, 700 cycles after the first non-zero
sample from the DAC FIFO, which lies past the latency measurement of the ``smoke`` case.
``--planted`` passes only when exactly one sample differs, in bit 0, on the tick at which the
planted run's own testbench reports its single mismatch against the model, and when the run of
``rtl/`` passes. CI runs it as ``identity-planted``.

The comparison covers the RTL on the behavioural primitive models, not the synthesized
netlists, which differ between the two builds. Register read-backs, capture words and the
status pins are checked against the model in each run but are not compared between the two.

Not covered
-----------

The capture's clip trigger and an arm during a running capture are checked in the capture
testbench only, and FIFO_FILL is printed but not judged. The statistics are compared with the
model only in cases with one alignment, and CANCEL_ENERGY is judged from five reads in
mid-traffic, each of which must equal one of the model's window values. The clip counters at
52 slots are compared in ``stats_clip52``, ``agc_hot52`` and ``slots52_long``, and in
``slots52_long`` both the image and the model count 0. The automatic gain cases
align on frame 3, and their references hold for alignment frames 0 to 5 only. A backoff of a
disabled slot across a loss is not exercised, and there the model, whose hot thresholds start
again after a loss, would release it at the first update while the image keeps it if the slot is
still hot. The commit cases before the first update use ``BL = 1`` and 9 slots only, so the
restart of a run with 52 enabled slots, whose time budget is derived in Slot power detectors and
gain (Gain controller), is not exercised at the pins. The DAC reset of ``dac_reset_schedule`` is
released after the read match, and ``tb_timebase`` resets the DAC domain in ``ALIGNED`` only, so
a DAC reset that takes hold after ``dp_start`` and ends before the read match is not exercised.
The restart that repeats a read start taken as scheduled is exercised by the timebase bench's
alignments made while the DAC domain is held and released before the read match (Alignment
while the DAC domain is held). No top-level case resets the timebase while the DAC domain is
held. The
resets during a loss are released before the link returns, so a reset held across the return is
not exercised, nor is a datapath reset during a loss or in a second segment. The references
after a reset are computed without the lost periods, so a reset in automatic gain mode is not
exercised either. The control domain has no reset of its own, so ``reset_control`` forces the
supervisor's board reset input and moves neither ``rst_n`` nor the PLL lock, and
``board_reset`` pulls ``rst_n`` once, in manual gain mode. No case has
LANE_DELAY taps across a board reset, where the taps wait for the next link restart, and none
writes RESET before the first commit after a board reset. The link
testbench's resets last 3 and 65 clk_link cycles, so the cycle after the first reset edge is
always still in reset and no drop is judged there. The clear of ``armed`` by the reset, which
matters only for a one-cycle reset because the run flop's kill clears ``armed`` a cycle later,
is therefore not exercised. Lane 0 taps of 123 or more (two UIs in the timebase's rounding) are not exercised,
and the CLKDIVF phase is forced and checked only in the two ``lane_delay_phase`` cases. The
drift cases use frequency offsets of 1% and 1.5%, far beyond a real link, and the drift alarm's
fall is not judged. The resets and the loss recovery are checked against the model only where
the model's reference applies, as described above. The status pins are not judged from the
RESET write of a domain reset until the output is active again, so the alarm's rise during a
ramp-down for a reset is not checked, and neither is the level of ``status[1]`` after a slot
FIFO fault. ``agc_commit_loss`` can show only where the map changes, not a commit's effect on
the pins, because the model does not combine a commit with a loss. ``readback_threshold52``
meets the slow read-back answer in 2 of 216 reads, so a change that makes it rarer can pass the
case without removing it.
