# Test cases

Every file in this directory is written by `python3 model/gen_cases.py` from the
reference model and must not be edited. The file formats are given in the model's
README. `python3 model/test_model.py` fails when a file here no longer matches the model.

The cases use `STEP` = 980 and `TAPS` = 4 (`params.hex`). The window is a symmetric
1,024-point Hann window with a half-point offset,
w[j] = round(65535 (0.5 - 0.5 cos(2 pi (j + 0.5) / 1024))), so w[j] = w[1023-j].

Each sweep is 2,048 pairs. The k-clock phase advances about 1,000 units a pair with a
slow linear chirp, 0.5 units of jitter on the advance and 1.5 units of noise on the
reported phase, so the fractions vary. The detector samples come from a synthetic fibre
of reflectors whose round-trip Jones matrices follow birefringent and PDL segments, with
1.5 LSB of noise, and fill about 90% of the 14-bit range.

| sweep | kind | content | outcome |
|---|---|---|---|
| 0 | `connectors` | connectors and a bin-centred Rayleigh section (one scatterer on each bin centre) with a birefringent and a PDL segment | good, d = 19 |
| 1 | `long_section` | long bin-centred Rayleigh section with two birefringent segments and a PDL segment | good, d = 26 |
| 2 | `discrete_reflectors` | discrete reflectors on and between bins, strong PDL segment | good, d = 16 |
| 3 | `far_section` | far section up to bin 470 | good, d = 21 |
| 4 | `jones_products` | M(n) adj(M(n-1)) at diag(4,1) for n = 121, diag(1,-1) for n = 181, a half-wave retarder for n = 241 | good, d = 20 |
| 5 | `short_record` | phase advance of 950 units, too small for 1,024 positions | short record, aborted at pair 1022 |
| 6 | `phase_jump` | phase jump of 3,200 units at pair 1500 | phase jump, aborted at pair 1500 |
| 7 | `late_state1_record` | faster k-clock, so the state 1 record starts later | good, d = 47 |

In sweep 4 the model gives retardance 33 and PDL 3072 (12.0 dB) for n = 121,
retardance 32724 for n = 181 and 32747 for n = 241.

`units/` holds the partition's unit vectors: the interpolator and window cases for every
`TAPS`, the Lagrange tables, and the capture image, bank images after each FFT pass and
after the real split, and bins of one record. `units/saturate/` repeats the FFT files for a
record near full scale that saturates the butterfly, and the `split_` files exercise the
real split alone on random full-range bank contents.
