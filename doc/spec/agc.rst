Gain control and feedback
=========================

Each slot's gain is set once per AGC block from the slot's own input power, and the gain
feedback backs off a slot that runs hot while the peak cancellation stages are over their error
budget. The arithmetic of both is fixed in Datapath arithmetic (Power detector, Gain
controller, Gain feedback). This section gives the timing of every change, the rules that the
arithmetic leaves open, the default settings and how they were derived. The model in
``model/agc.py`` follows it, and the RTL must give the same gain for every slot and period.

Timing
------

Periods are counted from the datapath's period 0 after an alignment. With ``N_b = 1024 BL``,
where ``BL`` is the BLOCK_LENGTH register (1 to 4, default 3), the following changes take effect
at the first slot sample of the period given.

.. list-table::
   :header-rows: 1

   * - Event
     - Period
     - Condition
   * - New ``g_s`` and ``H_s`` from block ``k``, every backoff released except that of a slot
       with ``A_s > H_s N_b / 64``
     - ``(k+1) N_b + 1024``
     - block ``k`` usable, automatic gain mode
   * - Every backoff released
     - ``(k+1) N_b + 1024``
     - manual gain mode
   * - Backoff of the hot slots of window ``w``
     - ``64 w + 96``
     - ``(E_w >> 16) > fb_budget`` and the feedback enabled
   * - Committed configuration
     - see Configuration commit
     -
   * - Ramp-up start
     - first period with an update from a block after the alignment, period 0 in manual mode
     - no commit pending when the output chain decides it (see Configuration commit)

Because ``N_b`` and 1024 are multiples of 64, an update always falls on the first period of a
feedback window. A step of input power is followed by a correct gain at most ``2 N_b + 1024``
periods later (7,168 periods, 0.933 ms, at ``BL = 3``), because the block that holds the step
gives a mixed estimate and the next block is the first clean one. ``BL = 4`` would take
9,216 periods (1.2 ms) and miss the 1 ms settling target.

GAIN_MIN, GAIN_MAX and the margin are not part of a commit. A write of one of them is used for
every slot of each update from a block that ends after the write, and an update whose run is
under way when the write arrives can use it for some slots only (Interface, Outcomes of
colliding requests). The model takes them as fixed for a whole case.

Rules for cases that the arithmetic leaves open
------------------------------------------------

Hot threshold used by a decision
  The decision for window ``w`` compares ``S_s(w)`` with the ``H_s`` in force at period
  ``64 w + 96``, the period at which the backoff would start. If an update falls at
  ``64 (w + 1)``, the new ``H_s`` is used. ``S_s`` is an input power, so this asks whether the
  slot is hot under the gain that the backoff would act on. The decision is needed in periods
  ``64 w + 64`` to ``64 w + 95`` anyway, after that update.

Backoff across an update
  A backoff decided for window ``w`` starts at ``64 w + 96`` even when an update falls at
  ``64 (w + 1)``, and lasts until the next update after it at which the slot is no longer hot.

Hot slot at an update
  The hold rule of Datapath arithmetic (Gain controller) compares the block sum that the
  update was computed from with the new ``H_s``. A slot with ``A_s > H_s * N_b / 64`` keeps
  its backoff, and every other backoff is released. ``N_b / 64`` is ``16 BL``, so the product
  is exact. The rule is applied to disabled slots too, where a backoff has no effect on the
  output but shows in SLOT_GAIN bit 20. It matters for a slot whose input lies beyond the AGC
  range. Such a slot stays at ``g_min`` and is hot under every new gain, so a release would let
  it run unattenuated from the update to the next feedback decision, 96 periods or more of
  every block.

Manual gain mode
  ``H_s`` is computed from the written gain with the same formula as after an update, and
  every backoff is released at each ``(k+1) N_b + 1024``, whether or not the block was usable.
  Without this a backoff in manual mode would never end. A change from automatic to manual
  gain mode drops every update not yet applied, so the gains in force stay until manual gains
  are committed.

Change to automatic gain mode
  An update is made only from a block that ends in automatic gain mode. After a change from
  manual to automatic gain mode the gains in force therefore stay until the update from the
  first usable block that ends after the new mode has reached the datapath, at
  ``(k+1) N_b + 1024``. A block that ends in manual gain mode gives no update, also when the
  change comes before its controller run would have started.

Gain of zero
  A slot whose gain is 0 has no hot threshold and is never backed off (the formula divides by
  zero).

Blocks and link loss
  Periods in which the link is lost add nothing to ``A_s`` or ``S_s``, and a block that holds
  such a period is not used, like a block with a bad frame. An update already computed but not
  yet applied when the link is lost is dropped. Gains, ``H_s`` and backoffs hold through the
  loss. After the next alignment the block count starts again from the new period 0 and the
  partial block is discarded.

Slots after an alignment
  In automatic gain mode every slot is muted from the alignment until it receives its first
  gain of that alignment. Its samples enter the filterbank as zeros, while its held gain stays
  in force and is what SLOT_GAIN reads back. Without the mute the periods before the first
  update, gained with the values from before the loss, would fill the polyphase and halfband
  histories that the first ramped samples are computed from, and a slot whose input rose
  during the outage would reach the DAC in the first periods after the ramp opens. In manual
  gain mode no slot is muted, because the committed gains hold for every alignment.

Gains valid
  ``gains_valid`` (STATUS[8]) is high in automatic gain mode once an update of the current
  alignment has been applied and every enabled slot has taken a gain from an update of that
  alignment. Updates applied before a period in manual gain mode still count after the change
  back, so STATUS[8] can then read 1 while manual gains are in force. In manual gain mode it is
  high from the first commit of manual gains after a datapath reset or after the mode was last
  switched to manual, and it stays high across alignments. A commit of manual gains is one
  written in manual gain mode. One written in automatic gain mode stages no gains and leaves
  ``gains_valid`` low, even when it takes effect in manual gain mode. The ramp-up start requires
  it in both modes, so in manual gain mode the ramp waits for the first commit.

Configuration commit
--------------------

Slot map, enables, targets, manual gains, stage thresholds and the pulse bank change together.
A commit requested at period ``Pc`` (the first period that starts after the request has
reached clk_dp) is built from the shadow values by period ``Pc + 700``. It takes effect:

- in automatic gain mode, at the update of the first block that ends at or after ``Pc + 700``,
  that is at ``(k+1) N_b + 1024`` for the smallest ``k`` with ``(k+1) N_b >= Pc + 700``. The
  gain computed from block ``k`` already uses the new targets and enables;
- in manual gain mode, and whenever the output is at zero (link lost, or before the ramp-up
  start), at ``Pc + 700``. Before the ramp-up start means ``Pc + 700 <= N_b + 1024``, the
  period of the first update of the alignment, whether or not block 0 is usable.

A commit that takes effect by the first update of an alignment is in force for that update, so
the gain from block 0 is computed with the new targets and enables. This holds even when the
request comes after block 0 has ended, up to ``Pc = N_b + 324``.

A commit that waits for its block end or its update in automatic gain mode stops waiting when
the mode changes to manual. It then takes effect at ``Pm``, the period after the first period
end that comes at or after the cycle in which manual gain mode reaches the commit control, or
at ``Pc + 700`` if that is later. Its gains and thresholds are not staged, because the commit
was written in automatic gain mode, so the gains in force stay. The block end reaches the commit
control a few cycles into period ``(k+1) N_b``, and the update a few cycles into period
``(k+1) N_b + 1024``. A change of mode in either of these periods can find the commit on both
sides of the event, so the reference model refuses a case with ``Pm`` one period after
either. A change of mode after the update leaves the commit at ``(k+1) N_b + 1024``. The
reference model also refuses a change of mode that can reach the datapath before the output
chain has decided the ramp-up, that is ``Pm <= P + 19`` for the ramp-up period ``P``.

A loss of the link drops the update that a commit waits for, so a commit that has passed its
block end also takes effect in the outage, at the first idle tick after the output has reached
zero. A commit that waits through a loss of the link, and whose build ends after the link has
returned but before the datapath has started, takes effect at period 1 of the new alignment.

A switch at once always follows a period end by one cycle, whether it comes at ``Pc + 700`` or
after one of these waits, so that the map reaches the filterbank between two periods
(Synthesis filterbank, Operation). An idle tick of the stopped datapath that falls in the
cycle of ``dp_start`` is not such a period end.

The ramp-up never starts while a commit is pending. The output chain decides the ramp-up of
period ``P`` in clk_dp cycle ``190 + floor(32 P / 3)`` after ``dp_start``, which is
``DP_LATENCY`` (175) plus ``HB_LATENCY + 1`` (Output section, Ramp) and falls in cycle 8 of
datapath period ``P + 17``. A request raises ``commit_pending`` two cycles after it reaches
clk_dp. For the first update ``P`` that was applied, a commit requested at ``Pc <= P + 17``
therefore holds the ramp, even though it comes after the update, and none requested at
``Pc >= P + 19`` does. At ``Pc = P + 18`` the request holds it up to cycle 6 of period
``P + 17``, so the reference model refuses such a case. A held ramp-up starts at the period at
which the commit takes effect, and the same rule then applies to that period. In automatic
gain mode that is exactly the period of the gain update, counted at the output ramp like the
first update. In manual gain mode the ramp waits a further 343 clk_dp cycles after the switch
(Resets and clock-domain crossings, Ramp hold), so that the histories of the filters hold
samples with the committed gains only. The reference model does not include that wait and
refuses a commit that holds the ramp in manual gain mode.

The map and enables apply to frames from the effective period ``P`` on. The new pulse bank is
used by every generator whose span starts at composite index ``32 P`` or later, and the new
thresholds apply to detection at DAC index ``64 P`` or later, in both stages.

The rule ties a slot's pulse weight to the gain that was computed for its new target, so a
changed target never meets a pulse built for the old one. The builder's end is placed on a
block end, not on any period, because the gain that matches the new target only exists at an
update. A block that ended before the builder finished was measured while the new values were
not yet known to the controller, so it is not used for the commit.

The figure of 700 periods (7,466 clk_dp cycles, 91 us) is the builder's budget. Summed over
128 phases and 52 bins, the pulse would take 6,656 cycles on two multipliers. The builder folds
bins ``j`` and ``-j`` into 27 pairs and takes phases 65 to 127 from the sums of phases 63 to 1,
so its sums take 65 x 27 = 1,755 cycles. With a configuration read latency of ``c`` cycles a
build of ``n`` claimed bins takes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles
   * - Slots
     - 52 (``c`` + 4) + 16 ``n``
   * - Divide
     - 28 + 27 x 17 = 487
   * - Sums
     - 65 x 27 = 1,755
   * - Window
     - 4L + 1 = 385
   * - Pass changes and pipeline drain
     - 10

The image reads with ``c`` = 1, so a build takes 2,897 + 16 ``n`` cycles, at most 3,729 with
52 claimed bins. The builder testbench reads with ``c`` = 2 and measures 2,949 cycles with no
bin claimed and 3,781 with 52, as the sum gives. If a build ever ended after the budget, the
commit would hold its last build period until the builder raises ``bank_ready``, and set
ERROR[6]. No configuration reaches that wait, and the model does not include it.

Default settings
----------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Reason
   * - ``BL``
     - 3 (3,072 periods)
     - The longest settling is ``2 N_b + 1024`` periods, which must stay under 7,680
       (1 ms), so ``BL = 4`` fails. Shorter blocks settle faster but raise the estimation
       noise (see Datapath arithmetic, Power detector).
   * - ``g_min``, ``g_max``
     - 256, 131071
     - ``g_max`` is the largest gain word. ``g_min`` (-24 dB) lets the weakest target of a
       30 dB plan take an input up to -27 dBFS and the median one up to -11 dBFS.
   * - ``margin``
     - 2 (6 dB)
     - See below.
   * - backoff shift
     - 3 (-18 dB)
     - See below.
   * - ``fb_budget``
     - from the slot plan
     - See below. The register resets to 0xFFFFFFFF, so the host must write it.

AGC range
~~~~~~~~~

For a slot with target ``T`` the gain is unclamped while its input power
``P = E[I*I + Q*Q]`` lies between ``T * 2**16 / g_max**2`` and ``T * 2**16 / g_min**2``. In
the 48-slot plan of the model runs (targets spread over 30 dB, composite 12 dB below full
scale) this is -80.7 to -26.6 dBFS for the weakest slot, -65.4 to -11.2 dBFS for the median
one and -50.7 dBFS upwards for the strongest, where dBFS is the rms of I relative to 2048. A
12-bit input with a Gaussian carrier cannot usefully exceed about -12 dBFS.

Margin
~~~~~~

The short sum covers 64 periods. A noise-like carrier that fills 3.6 MHz of the 7.68 MHz slot
has about ``64 * 3.6 / 7.68 = 30`` independent samples in it, so ``S_s`` of a slot at its
target is close to a gamma variable of shape 30 with a relative standard deviation of 18%. With
a margin of 1 (3 dB) such a slot exceeds ``H_s`` in 7 windows in a million, and in 2 in 10,000
when its gain is 0.5 dB high. With 48 slots and 0.6% of windows over budget (the steady case
below), that is a false backoff about every 4 seconds, and 6 per second while the gains are
0.5 dB high. With a margin of 2 (6 dB) the probability is below ``1e-18`` even
with the gain 0.5 dB high, so a slot is only backed off when it is well above its target.

Backoff shift
~~~~~~~~~~~~~

A hot slot of interest is 20 dB above its target (a carrier beyond the AGC range, or a step
that the AGC has not yet followed). A shift of 3 brings it to 2 dB above its target, which
removes 99% of its excess power. A shift of 2 leaves it 8 dB above, where the strongest slot
of the 48-slot plan would carry about as much power as the whole composite.

Feedback budget
~~~~~~~~~~~~~~~

Every slot's pulse weight is ``isqrt(T_s)``, so the share of the cancellation energy that
falls into slot ``s`` is ``T_s / sum T``, and the slot's composite power is ``T_s``. The error
added to every slot is then the same fraction of its power::

    error**2 = E_w * E_p / (2048 * sum T)

where ``E_w`` is the cancellation energy of one window (2,048 composite samples) and ``E_p`` is
the energy of the pulse for a unit coefficient, averaged over its two phases::

    E_p = (sum_h pr[h]**2 + pi[h]**2) / 2**33

Setting the error to the 3% target gives::

    fb_budget = floor(0.03**2 * 2048 * sum T / (E_p * 65536))

For the 48-slot plan, ``sum T = 135,488,786`` and, with the pulse of ``L = 96``,
``E_p = 3.189``, so ``fb_budget = 1194``. ``model/runs_sys.py`` (``feedback_budget``) computes
it for any plan. The budget depends on the pulse and the targets only. The thresholds ``T1``
and ``T2`` change how often a window goes over it, not the budget itself. In the steady 48-slot
case at the default thresholds (31000 and 32000), 20 of 3,599 windows are over the budget, and
none leads to a backoff, because no slot is 6 dB above its target.

Limits found by the model
-------------------------

The run records Model gain settling and Model hot carrier hold the figures. At the defaults
every settling, clipping and error target was met in those runs. One limit remains.

The block estimate of a noise-like carrier has a standard deviation of 0.114 dB at
``BL = 3``. If the error is taken as Gaussian, one update in about 87,000 is more than 0.5 dB
from the ideal gain for its block, which across 48 slots is about 1.4 such updates per second
of operation. The 30 ms steady run had none in 3,504 updates, which is too few to show a rate
that low. A longer block would lower the rate but cannot be had within the 1 ms settling
target.
