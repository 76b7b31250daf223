# Planted-fault runs

## 1. Table

`mutants.tsv` lists faults planted in copies of the design. Each row changes
one line of an RTL, constraint or flow file, and CI fails unless the row's
check fails on the changed copy. The table has the columns below, separated
by tabs. A tab or backslash inside a field is written as `\t` or `\\`, and
lines starting with `#` are comments.

| Column        | Content                                                         |
|---------------|-----------------------------------------------------------------|
| `id`          | `M` and a number, never reused                                  |
| `file`        | path from the repository root                                   |
| `original`    | the exact text of the line, leading white space included        |
| `replacement` | the line with the fault in it                                   |
| `operator`    | operator name from `operators.py`                               |
| `check`       | command run from the root of the copy                           |
| `note`        | empty for a row that runs, else the reason it is not run        |

The runner finds a row's line by its exact text, so a row keeps working when
its line moves. When the line is renamed or rewritten, the run fails naming
the row, and the row is edited by hand to carry the same fault into the new
text. A row leaves the table only when its mutant does not build or its
logic is deleted from the design, and a comment line then records why. A
fault shown to be equivalent stays in the table with the reason in `note`,
is not run, and is replaced by a newly drawn row.

## 2. Drawing rows

Rows are added only by `draw.py`, which appends and never rewrites.

```
python3 tests/mutation/draw.py --add N --seed S --scope rtl|flow
```

With `--scope rtl` it draws from `rtl/**/*.sv` outside `rtl/common` and
`rtl/pkg`, and with `--scope flow` from `constraints/csv_top.lpf`,
`flow/*.tcl` and `flow/fpga.mk`. Lines are picked with a generator seeded by
`S` among the lines that occur once in their file and take at least one
operator. The operator is then picked among those that apply to the line,
and the fault among the places where it applies. Every draw writes its
command as a comment above its rows. Each new row is reviewed for
equivalence before it is committed and before it is first run.

The operators are listed below in their fixed order. New ones are only
appended.

| Operator             | Files           | Fault                                                   |
|----------------------|-----------------|---------------------------------------------------------|
| `invert_condition`   | RTL             | `if (x)` becomes `if (!(x))`, or a ternary condition is negated |
| `swap_and_or`        | RTL             | `&&` and `\|\|`, or binary `&` and `\|`, exchanged     |
| `off_by_one`         | RTL             | `<` and `<=`, `>` and `>=` exchanged, or a compared constant plus one |
| `zero_nonblocking`   | RTL             | right-hand side of a nonblocking assignment set to `'0` |
| `swap_constant_bits` | RTL             | two adjacent unequal bits of a constant exchanged, outside bit ranges and indices |
| `move_locate`        | constraints     | `LOCATE` ball moved to its neighbour in the same row    |
| `change_io_type`     | constraints     | `IO_TYPE` replaced by another I/O standard              |
| `halve_frequency`    | constraints     | `FREQUENCY` value halved                                |
| `drop_option`        | flow            | one option and its value dropped from a tool command    |

## 3. Checks

`draw.py` gives each row the check below, and a row's check may be changed
by hand to one more likely to reach the fault.

| Row on                               | Check                                              |
|--------------------------------------|----------------------------------------------------|
| RTL covered by a unit testbench      | `python3 tests/unit/run.py --only NAME`, the bench with the fewest files |
| other RTL                            | `python3 tb/run.py --only smoke_basic`             |
| `constraints/csv_top.lpf`            | `python3 flow/pinplan.py constraints/csv_top.lpf`  |
| `flow/*.tcl`, `flow/fpga.mk`         | `make pack-check`                                  |

## 4. Running

`make mutants` runs `run.py`. It copies the files of `git ls-files` into
`build/mutation/snapshot`, and from there into `build/mutation/ID` for each
row that runs, plants the fault and runs the check with stdin closed. Each
check is also run once on an unchanged copy (`build/mutation/baseline-N`).
Checks run side by side on 4 cores (`--cores`; `make mutants` gives 8), a
Verilator check counting as two, and the whole stage is cut off after 470 s
(`--budget`). A planted fault that stops the device's output makes its
device testbench check run to the scenario's time-out (M004 took 308 s alone
on an idle machine, 135 s of it simulating to the time-out), so with 4 cores the stage ends
within its budget only when that check starts in the first round; with 8
cores every device testbench check starts at once. Add
`--untracked` to copy files that are not yet committed.

Every row prints one of the results below. Only `CAUGHT` counts as passed.

| Result      | Meaning                                                               |
|-------------|-----------------------------------------------------------------------|
| `CAUGHT`    | the check failed on its own verdict                                   |
| `SURVIVED`  | the check passed with the fault in place                              |
| `NO-BUILD`  | the changed file does not compile or parse, so the row must leave     |
| `NOT-FOUND` | the original line occurs zero or several times in its file            |
| `NO-CHECK`  | the check did not start, crashed, printed no verdict or ran out of time budget |
| `TIMEOUT`   | the check passed its time limit                                       |
| `BASELINE`  | the check also fails on the unchanged copy                            |
| `UNPARSED`  | the row has the wrong number of fields, an unknown operator or check  |
| `EQUIV`     | not run, and not counted in the last line                             |

The last line is `N passed, M failed`. The run exits non-zero unless every
row that runs is caught, no line is unparsed, and the table keeps at least
three rows that run, one of them on a constraint or flow file.
