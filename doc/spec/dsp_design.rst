DSP tables and parameters
=========================

Datapath arithmetic fixes every width and rounding but leaves the filter tables, the pulse
window, the halfband length ``K``, the pulse half-length ``L``, the generator count ``G`` and the
default thresholds open. This section gives the values and how they were derived. All of them
are written by ``model/design_tables.py`` into ``model/tables.json`` and
``rtl/ifagg_tables_pkg.sv``, so the model and the RTL read the same numbers. You never edit
either file by hand: change the design constants at the top of the script and run
``python3 model/design_tables.py``. With ``--check`` the script rebuilds the tables and fails if
either file differs from them.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Notes
   * - Prototype ``h``
     - 224 taps, 18 bits, scale 2**16
     - sum exactly 2**21 (DC gain 32)
   * - ``K``
     - 13
     - 26 odd-phase taps, 51 nonzero CSD digits on one side
   * - ``L``
     - 96
     - pulse span 193 composite samples (about 65 clk_dp cycles), 385 words per bank
   * - Window ``w``
     - Kaiser, beta 4.5, over ``h = -2L .. 2L``
     - ``w[0] = 65536``, ``w[2L] = 3749``
   * - ``G``
     - 2
     - 6 multipliers per generator, 24 in both stages
   * - ``T1``, ``T2``
     - 31000, 32000
     - reset values of the stage threshold registers (0.946 and 0.977 of full scale)

The package ``ifagg_tables_pkg`` holds each table as one flat vector with element 0 in the low
bits, because Icarus Verilog accepts no array parameters. You read an element through its
function, which is constant when its argument is.

.. list-table::
   :header-rows: 1

   * - Function
     - Index
     - Table
   * - ``h_tap(i)``
     - 0 to ``H_TAPS - 1``
     - prototype ``h``
   * - ``hb_tap(i)``
     - 0 to ``HB_TAPS - 1`` (``2K``)
     - halfband odd phase ``hb``
   * - ``win_tap(i)``
     - 0 to ``2L`` (``WIN_TAPS - 1``)
     - window ``w[|h|]``
   * - ``tw_cos(i)``, ``tw_sin(i)``
     - 0 to 63
     - IFFT twiddle ``W[i]``
   * - ``ec_tap(i)``, ``es_tap(i)``
     - 0 to 127
     - pulse builder ``Ec[i]``, ``Es[i]``

Every element is 18-bit signed. The package also gives ``K``, ``L``, ``G``, ``H_TAPS``,
``T1_DEFAULT`` and ``T2_DEFAULT``.

Design basis
------------

The test carrier fills 3.6 MHz of its 3.84 MHz slot (plus and minus 1.8 MHz around the bin
centre), and the slot powers are spread over 30 dB. A carrier wider than 3.6 MHz is passed with
a droop of 0.10 dB at the slot edge, and its edges fall outside the bands in which the model
measures error.

The requirements allow cancellation to add 3% rms error to any slot. Every other impairment
that one slot causes in another (filterbank images, halfband mirror) is held to a tenth of that
budget in power, which is 0.95% rms or -40.5 dB relative to the victim. Because the victim can
be 30 dB weaker than the aggressor, every such path needs at least 70.5 dB of rejection.

Prototype filter
----------------

A slot is interpolated by 32, so its band repeats every 7.68 MHz and the first image starts at
7.68 - 1.8 = 5.88 MHz from the slot centre. That image lands on the slot two bins away. The
prototype therefore has its passband from 0 to 1.8 MHz and its stopband from 5.88 MHz, and the
images of one slot, summed over both sides, must be 70.5 dB down.

The filter is a weighted least-squares design (stopband weight 100, no constraint in the
transition band), scaled to a DC gain of 32 and rounded to 18 bits. The rounding is then
trimmed on symmetric pairs so that the table sums to exactly 2**21.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Passband ripple over plus and minus 1.8 MHz
     - 0.053 dB peak to peak
   * - Gain at 1.8 MHz and at 1.92 MHz
     - -0.048 dB and -0.10 dB
   * - First image, over the carrier band
     - -81.7 dB
   * - All images, both sides, over the carrier band
     - -78.1 dB (7.6 dB inside the 70.5 dB needed)
   * - Largest tap
     - 60759

Note that the transition band passes whatever a slot stream carries outside its carrier into
the neighbouring bins. The response is -0.2 dB at 2.04 MHz (the near edge of the next carrier),
-8.7 dB at 3.84 MHz and -50 dB at 5.64 MHz. The receive card's channel filter, not this
prototype, sets the isolation between adjacent slots.

Halfband interpolator
---------------------

The odd output sample is interpolated from ``Q`` only, and an error of the odd-phase response
``A(f)`` puts an image of composite frequency ``f`` at the IF of ``-f`` with amplitude
``|1 - A(f)| / |1 + A(f)|`` relative to the wanted signal. A slot on bin ``b`` therefore leaks
onto bin ``-b``, and the strongest slot can be the mirror of the weakest. The rejection must
be at least 70.5 dB over the whole passband to 101.76 MHz, the outer edge of bin -26.

The odd phase is designed for minimax error on 0 to 101.76 MHz by iteratively reweighted least
squares. Because every coefficient is a LUT shift-add multiplier in three copies (two detectors
and the output), the coefficients are then fixed one at a time from the largest, each to the
value with the fewest nonzero CSD digits that still lets the remaining free coefficients reach
74 dB. With ``K = 12`` the rounded design reaches only 71.0 dB, so ``K = 13`` was chosen.

.. list-table::
   :header-rows: 1

   * - ``j``
     - ``hb[K + j] = hb[K - 1 - j]``
     - CSD digits
   * - 0
     - 83072
     - 4
   * - 1
     - -26688
     - 4
   * - 2
     - 14880
     - 4
   * - 3
     - -9504
     - 4
   * - 4
     - 6344
     - 5
   * - 5
     - -4272
     - 4
   * - 6
     - 2836
     - 5
   * - 7
     - -1828
     - 4
   * - 8
     - 1132
     - 4
   * - 9
     - -654
     - 4
   * - 10
     - 351
     - 4
   * - 11
     - -168
     - 3
   * - 12
     - 60
     - 2

The table sums to 131122. The worst mirror rejection over the passband is 74.0 dB, and averaged
over the carrier band it is 78.0 dB on bin -26 and 75.6 dB on bin 25. The bit-exact model
measures 77.9 dB and 75.4 dB at those bins (record Model halfband mirror rejection run).

Pulse window and length
-----------------------

Each slot's pulse weight is the square root of its target power, so with a pulse confined to the
slot bands every slot sees the same error relative to its own power. For slots spread evenly
over 30 dB at a fixed composite power, that common error is 1.36 times the error of equal
slots. The window sets how much of a strong slot's pulse spills onto its neighbours. The table
gives the largest per-slot error of two 48-slot plans, relative to equal slots, from the pulse
spectrum (``pulse_spread`` in the design script). The in-order plan spreads the levels across
the bins in order, and the alternating plan puts every -30 dB slot between two 0 dB slots.

.. list-table::
   :header-rows: 1

   * - ``L``
     - Window energy (integer taps)
     - In order
     - Alternating
   * - 80
     - 68.2
     - 1.37
     - 3.19
   * - 96
     - 81.9
     - 1.37
     - 1.66
   * - 112
     - 95.5
     - 1.37
     - 1.51
   * - 127
     - 108.3
     - 1.38
     - 1.93

The average error grows with the square root of the window energy, and the generator is busy
for the whole span. ``L = 96`` keeps the alternating plan within 22% of the confined figure at
a span of 193 composite samples. ``L = 80`` saves 17% of the span but nearly doubles the error
of a weak slot between two strong ones. Note that at a fixed beta the leakage does not fall
steadily with ``L`` (``L = 127`` leaks more than ``L = 112``), so check ``pulse_spread`` after any
change of ``L`` or beta.

A pulse bank holds ``4L + 1 = 385`` words of 36 bits, which fits one 512 by 36 EBR. Note that
``L = 128`` would need 513 words. The table ``w`` is stored for ``h = 0 .. 2L`` and is read as
``w[|h|]``.

Generators and thresholds
-------------------------

The thresholds and the generator count were set from the model by
``python3 model/runs_dsp.py study`` (48 slots, 1.22e8 DAC samples per row, the same signal on
every row, about 5 minutes on 6 processes). Rows above -12 dBFS show the margin against a
composite that runs hot.

.. list-table::
   :header-rows: 1

   * - G
     - T1
     - T2
     - y rms (dBFS)
     - L
     - Full-scale samples
     - Rate
     - Stage 1 overflow
     - Stage 2 overflow
     - Largest error
   * - 2
     - 31000
     - 32000
     - -12.0
     - 96
     - 1
     - 8.2e-9
     - 1.3%
     - 1
     - 0.84%
   * - 2
     - 31000
     - 32000
     - -11.5
     - 96
     - 14
     - 1.1e-7
     - 3.3%
     - 24
     - 1.31%
   * - 2
     - 31000
     - 32000
     - -11.0
     - 96
     - 155
     - 1.3e-6
     - 8.1%
     - 204
     - 1.93%
   * - 3
     - 31000
     - 32000
     - -11.5
     - 96
     - 1
     - 8.2e-9
     - 0.6%
     - 0
     - 1.32%
   * - 3
     - 31000
     - 32000
     - -11.0
     - 96
     - 16
     - 1.3e-7
     - 2.1%
     - 19
     - 1.97%
   * - 1
     - 31000
     - 32000
     - -12.0
     - 96
     - 61
     - 5.0e-7
     - 10.9%
     - 97
     - 0.81%
   * - 2
     - 28000
     - 31500
     - -11.5
     - 96
     - 67
     - 5.5e-7
     - 14.4%
     - 112
     - 2.46%
   * - 2
     - 29500
     - 31500
     - -11.5
     - 96
     - 41
     - 3.4e-7
     - 7.2%
     - 69
     - 1.82%
   * - 2
     - 31500
     - 31500
     - -11.5
     - 96
     - 102
     - 8.4e-7
     - 2.5%
     - 175
     - 1.16%
   * - 2
     - 31000
     - 32000
     - -11.5
     - 80
     - 13
     - 1.1e-7
     - 2.8%
     - 21
     - 1.76%
   * - 2
     - 31000
     - 32000
     - -11.5
     - 127
     - 23
     - 1.9e-7
     - 4.2%
     - 32
     - 1.52%

Each of the four full-scale samples traced during the study came from a cluster of four to six
peaks spread over 38 to 165 composite samples, less than one pulse span. Both generators of a
stage are then taken by the first peaks of the cluster, often small ones, and the largest peak
is dropped in both stages. This sets the choices below.

- The thresholds are high. A lower ``T1`` gives stage 1 more peaks, more overflow and more
  error, and clips more, not less.
- ``T2`` must stay well above ``T1``. With ``T1 = T2`` the residue of stage 1 leaves thousands of
  samples just above ``T2``, whose tiny peaks take the stage 2 generators (102 against 14
  full-scale samples at -11.5 dBFS).
- ``G = 2`` meets the target at -12 dBFS with a rate more than 100 times below it and still
  meets it at -11.5 dBFS. ``G = 3`` gives another 0.5 dB of level margin for 12 more
  multipliers. ``G = 1`` meets the target at -12 dBFS only narrowly, with an upper bound of
  6.2e-7.

Stage 2 leaves the largest output sample only a few LSB above ``T2`` unless it overflows, so
``T2 = 32000`` keeps 767 LSB (0.2 dB) of headroom below the DAC clip level.

Results
-------

These figures come from ``python3 model/runs_dsp.py all`` (under 2 minutes on 6 processes),
which writes one record per run in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - 48 slots
     - 52 slots
   * - DAC samples at full scale (1.22e8 samples each)
     - rate and 95% upper bound below 1e-6
     - 0 (bound 2.5e-8)
     - 0 (bound 2.5e-8)
   * - Largest cancellation error of any slot
     - 3%
     - 0.83%
     - 0.74%
   * - Mirror rejection on bins -26 and 25
     - 70.5 dB
     - covered by the 52-slot edges
     - 77.9 dB and 75.4 dB

The error measurement reads a planted 3% error as 3.000% and shows at most 0.054% on any other
slot, so its floor is far below the target. The runs use gains set directly from the slot
targets, a ramp gain of 65536 throughout, no configuration change and no gain feedback.
``python3 model/selftest_dsp.py`` checks the arithmetic functions on small cases.
