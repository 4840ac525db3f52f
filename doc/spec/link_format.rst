Link and frame format
=====================

The receive card sends 20 data lanes and a forwarded clock. Each lane runs at 491.52 Mb/s, which
is one bit per tick, and the forwarded clock is 245.76 MHz with both edges carrying data.

Lane frame
----------

A lane frame is 320 bits long (651.04 ns) and is sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0 to 3
     - Frame alignment word, ``1101`` (0xD) or ``0010`` (0x2) by the alignment pattern
   * - 4 to 315
     - 13 samples of 24 bits. Each sample is 12-bit I then 12-bit Q, two's complement, MSB first
   * - 316 to 319
     - CRC-4 over bits 4 to 315

The alignment words of four frames in a row follow the alignment pattern ``1101``, ``0010``,
``0010``, ``0010``, which then repeats. Only four of the eight runs of three words occur in the
pattern, and each of them once, so three words in a row either fix the place in the pattern or
show that the lane is not on alignment words. No static payload, and no single tone whose
samples repeat after a whole number of frames, can follow the pattern at a payload position
(Link receiver, Lane alignment).

The CRC uses the polynomial x^4 + x + 1. The register starts at zero, takes the payload bits in
wire order without reflection, and is sent as it is, MSB first, with no final inversion. The CRC
of an all-zero payload is therefore ``0000``.

Sample order
------------

Column ``j`` (0 to 12) of lane ``L`` (0 to 19) holds global sample ``g = 20 j + L``. Sample ``g``
belongs to slot ``g mod 52`` and period ``g // 52`` (0 to 4) of the frame. All lanes start their
frames at the same instant at the transmitter. A slot that is not in use is sent as zero.

To write a transmitter, fill the 260 samples of frame ``F`` from slot periods ``5F`` to ``5F + 4``,
serialise each lane as above with word ``F mod 4`` of the alignment pattern, and send bit ``b`` of lane
``L`` of frame ``F`` at tick ``320 F + b`` on the lane's pair, with the forwarded clock toggling
at every tick.

Receiver rules
--------------

A lane is in frame after four alignment words at 320-bit spacing that follow the alignment
pattern, with the CRC checks that Link receiver (Lane alignment) adds before the link is up. A lane frame is held
until its CRC and the next frame's alignment word have been checked. A frame that fails either
check is released as zeros and counted. The following events are loss of framing:

- a bad frame on two or more lanes in the same frame;
- two consecutive bad frames on one lane;
- a lane frame that fails both checks;
- a slot FIFO overflow or underflow.

A single bad frame on one lane is counted, and the AGC block that contains it is not used for a
gain update. After loss of framing every lane hunts again from scratch.

The third rule asks nothing new of the transmitter. A single bit error fails only one of the two
checks, so it still costs one bad frame and no loss. A burst of two or more bits across the
CRC field and the next alignment word can fail both checks, and is then loss of framing. A lane that sends random bits usually fails
both checks of its first frame, and is then lost a frame earlier than the second rule would
find it (Link receiver, Loss with random bits).
