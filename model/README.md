# Reference model

The package `ofdr` is the bit-exact model of the block. It uses Python integers
throughout, so no intermediate value is ever truncated by the host, and numpy only for
stimulus and the floating-point comparison.

| module | content |
|---|---|
| `ofdr/tables.py` | quarter-wave twiddle table `C`, `W(t)`, Lagrange table `lagrange_table(taps)`, `bitrev9`, `parity`, `sat16`, `rdiv` |
| `ofdr/chan.py` | `interpolate`, `window`, `pack`, `load`, `fft_dif_512`, `real_split`, `channel` |
| `ofdr/tracker.py` | k-clock tracker: crossings, fractions, record rule, `d` |
| `ofdr/jones.py` | rotation, trace and block-floating determinant per segment |
| `ofdr/eigen.py` | eigenvalue ratio to retardance and PDL |
| `ofdr/system.py` | one whole sweep from ADC pairs to 512 result words |
| `ofdr/ideal.py` | the same chain in floating point (numpy), for `--check` only |

Commands, run from the repository root:

```
python3 model/gen_rtl_tables.py      # writes rtl/chan/twiddle_rom.v
python3 model/gen_cases.py           # writes tests/cases/
python3 model/gen_cases.py --check   # same, then compares against a floating-point chain
python3 model/test_model.py          # model self-tests
```

## File formats

Aborted sweeps (`short`, `jump`) have only the stimulus and the info file.
Every `.hex` file holds one word per line in lowercase hexadecimal without a prefix,
zero-padded to the word width, for `$readmemh`. Signed fields are two's complement.

| file | lines | word |
|---|---|---|
| `window.hex` | 256 | `{w[2j+1], w[2j]}`, 16-bit unsigned coefficients |
| `params.hex` | 2 | line 0 `STEP`, line 1 `TAPS` (16 bits each) |
| `sweep<S>_stim.hex` | 2048 | `{kclk_phase[15:0], 2'b0, adc_data1[13:0], 2'b0, adc_data0[13:0]}`, 48 bits, pair `I` on line `I` |
| `sweep<S>_expect.hex` | 512 | `res_data` of segment `n` on line `n`: `{ret[15:0], pdl[15:0]}` |
| `sweep<S>_info.txt` | 1 | `<kind> <d> <outcome>`: one-word kind of sweep, `d` in decimal (0 for an aborted sweep), outcome `good`, `short` or `jump` |
| `sweep<S>_positions.hex` | 2048 | record 0 points 0 to 1023, then record 1: `{pair[15:0], mu[15:0]}`, the crossing lies in interval (pair - 1, pair) |
| `sweep<S>_bins.hex` | 2048 | bins of `u_chan0` to `u_chan3`, 512 lines each, `{re[15:0], im[15:0]}` |
| `sweep<S>_jones.hex` | 512 | eigen unit input of segment `n`: `{2'b0, T_re[34:0], T_im[34:0], Dm_re[36:0], Dm_im[36:0], ED[5:0]}` |
| `sweep0_expect_taps<T>.hex` | 512 | results of sweep 0 for the other `TAPS` values |
| `units/fft_in.hex` | 256 | capture buffer word, point `4w+i` in bits `[16i+15:16i]` |
| `units/fft_pass<s>_bank<b>.hex` | 256 | bank `b` word after pass `s` (0 to 8), `{re[15:0], im[15:0]}` |
| `units/fft_out_bank<b>.hex` | 256 | bank `b` word after the real split |
| `units/split_in_bank<b>.hex`, `units/split_out_bank<b>.hex` | 256 | bank `b` before and after a real split of random full-range contents |
| `units/bins.hex` | 512 | bin `n` as read through the bin port, `{re[15:0], im[15:0]}` |
| `units/interp_cases.hex` | 512 | one interpolator and window case at the default `TAPS` (192 bits, below) |
| `units/interp_cases_taps<T>.hex` | 512 | the same for the other `TAPS` values |
| `units/lagrange_taps<T>.hex` | 64 | coefficient row of phase `p`: `{c[p][7], ..., c[p][0]}`, 16 bits each, unused taps 0 |

An interpolator case is twelve 16-bit fields, most significant first:
`s[7], ..., s[0], pos_frac, pos_coef, y, v`. The samples are 14-bit values
sign-extended to 16 bits, `s[0]` is the oldest and `s[TAPS-1]` the newest, and the
fields above `s[TAPS-1]` are 0. `y` is the interpolator output and `v` the windowed
point that is packed.

`units/saturate/` holds the same FFT files for a record near full scale that
saturates the butterfly outputs in the first passes.

Bank word `w` of bank `b` holds FFT location `L` with `L[8:1] = w` and
`parity(L) = b`. After the real split, bin `n` is at location `bitrev9(n)`.
