# Model halfband mirror rejection run

Command: `python3 model/runs_dsp.py all`  
Commit: e18651f  
Run on: 2026-12-24 15:42 UTC, wall time 1 s on up to 6 processes  
Tables: K = 13, L = 96, G = 2, T1 = 31000, T2 = 32000, window beta 4.5

One slot is enabled at a band edge of the 52-slot plan and carries a 3.6 MHz Gaussian carrier at the full composite level (-12 dBFS rms of y). The bit-exact composite goes through the output interpolator and upconverter without cancellation. The mirror of composite frequency f lands at the IF of -f, so the carrier on bin b puts its mirror on bin -b. Rejection is the carrier band power over the mirror band power, both over the occupied 3.6 MHz. The floor is the same ratio taken against an empty band.

Each carrier is 20000 periods long, and the first and last 64 periods are not counted.

| Carrier bin | Mirror bin | Measured rejection | From the hb response | Floor (empty band) | Required |
|---|---|---|---|---|---|
| -26 | 26 | 77.9 dB | 78.0 dB | 92.7 dB | 70.5 dB |
| 25 | -25 | 75.4 dB | 75.6 dB | 88.9 dB | 70.5 dB |

Both band-edge slots meet the required 70.5 dB.

The worst point of the hb response over the whole passband (0 to 101.76 MHz) is 74.0 dB. The 13 coefficients of one side have [4, 4, 4, 4, 5, 4, 5, 4, 4, 4, 4, 3, 2] nonzero CSD digits (51 in all), and the table sums to 131122.

Only the two band-edge bins are measured here. The rest of the band rests on the response figure above.
