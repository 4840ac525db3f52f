Register map (working draft)
============================

Registers are 32 bits wide at 16-bit word addresses. Shadow registers take effect at a commit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x1FA90001
   * - 0x0001
     - BUILD
     - RO
     - [7:0] slots enabled by the build (48 or 52)
   * - 0x0002
     - CONTROL
     - RW
     - [0] commit (write 1; reads 1 while pending), [1] manual gain, [2] feedback enable,
       [3] link enable
   * - 0x0003
     - STATUS
     - RO
     - [0] PLL lock, [1] link clock present, [2] all lanes in frame, [3] timebase aligned,
       [4] output active (ramp at 1), [5] ramp busy, [6] commit pending, [7] drift alarm
   * - 0x0004
     - RESET
     - RW
     - [0] link, [1] datapath, [2] DAC, [3] timebase; 1 holds the domain in reset
   * - 0x0005
     - BLOCK_LENGTH
     - RW
     - [3:0] nb, 10 to 12 (default 11)
   * - 0x0006
     - GAIN_MIN
     - RW
     - [16:0] g_min (default 256)
   * - 0x0007
     - GAIN_MAX
     - RW
     - [16:0] g_max (default 131071)
   * - 0x0008
     - FB_BUDGET
     - RW
     - [31:0] fb_budget
   * - 0x0009
     - FB_CONFIG
     - RW
     - [1:0] margin (default 2), [5:4] backoff shift (default 3)
   * - 0x000A
     - PC_THRESHOLD1
     - RW shadow
     - [16:0] T1
   * - 0x000B
     - PC_THRESHOLD2
     - RW shadow
     - [16:0] T2
   * - 0x000C
     - LATENCY_TARGET
     - RW
     - [11:0] ticks
   * - 0x000D
     - RAMP_STEP
     - RW
     - [16:0] ramp-up step per tick (default 64, 2 us)
   * - 0x0100 + s
     - SLOT_CONFIG[s]
     - RW shadow
     - [31] enable, [5:0] bin, signed, -26 to 25 (a write outside that range is refused)
   * - 0x0140 + s
     - SLOT_TARGET[s]
     - RW shadow
     - [30:0] T_s
   * - 0x0180 + s
     - SLOT_GAIN[s]
     - RW
     - [16:0] gain in force; a write sets it in manual gain mode
   * - 0x01C0 + s
     - SLOT_POWER[s]
     - RO
     - [31:0] last block sum ``A_s >> nb``
   * - 0x0200 + L
     - LANE_DELAY[L]
     - RW
     - [6:0] DELAYF tap, L = 0 to 19
   * - 0x0220 + L
     - LANE_ERRORS[L]
     - RO
     - [15:0] bad frames, [16] in frame
   * - 0x0300 to 0x030F
     - statistics
     - RO
     - clip counts even and odd, overflow per stage, cancellation energy, backoff events,
       FIFO fill extremes, measured latency, loss counts
   * - 0x0400 to 0x0407
     - capture
     - RW
     - control, pre-trigger depth, status, read address, read data
