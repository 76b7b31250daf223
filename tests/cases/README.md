# Generated test cases

Every folder here is one test case for the reference model and the top-level
testbench: a `case.json` holding the schema slots, the files in send order with
their chunk sizes and a note on what the case exercises, plus the CSV files it
names. All of it is written by `tests/gen_cases.py` from fixed seeds and must not
be edited by hand. Run `python3 tests/gen_cases.py` from the repository root to
regenerate it, and `PYTHONPATH=model python3 -m csvref.vectors tests/cases/<case> <outdir>`
to turn one case into memory images for simulation. The model tests check that
the committed files match their generator. Cases whose names begin with `smoke_`
are small enough for a bit-level simulation of the whole device in CI.

The `timestamp_` cases and `smoke_timestamps` hold timestamp columns (type 3).
Most of their rows put the same text in columns of several scales, so that
every value is checked at each of them. The model tests check that these
cases still hold every scale with 0 to 9 fraction digits, ties of both
parities and signs at scales 0 to 8, both limits of scale 9 and the scale 8
crossover with one unit beyond, 29 February and the out-of-range times, every
separator and zone form, values of 32 to 35 bytes, and a chunk edge at every
byte of a 32-byte timestamp.
