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
