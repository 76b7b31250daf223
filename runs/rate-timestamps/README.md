# Timestamp rate cases

The five timestamp rate cases of `tb/rate` were run at 90 and 75 MHz on
the design of commit 4154d8d, whose RTL is that of bd14fc2, with
`python3 tb/rate/run.py --only stamps --only stamp_days3 --only
stamps_mixed --only stamp_days1 --only stamp_days2`. Every run returned
its file bit-exact. The three fitting shapes reach the inbound payload
rate over the whole file and the middle half. One and two dates alone a
row (review row TS-4) do not fit: the sender is held and the output runs
at 955.5 MB/s or more.

```
Run                  Core MHz  Input MB/s  Middle MB/s  Out/in  Output MB/s  Held %  Unacked  Wall s  Result
stamps                     90       959.7        959.7   0.390        374.0     0.0       48     448  PASS
stamps                     75       959.7        959.7   0.390        373.8     0.0       48     329  PASS
stamp_days3                90       959.7        959.7   0.970        929.6     0.0       48     344  PASS
stamp_days3                75       959.7        959.7   0.970        929.1     0.0       48     346  PASS
stamps_mixed               90       959.7        959.7   0.597        572.3     0.0       48     473  PASS
stamps_mixed               75       959.7        959.7   0.597        572.0     0.0       48     455  PASS
stamp_days1                90       677.1        659.7   1.455        956.9    29.4       48     132  PASS
stamp_days1                75       675.8        659.7   1.455        955.5    29.6       48     116  PASS
stamp_days2                90       887.4        879.6   1.091        958.6     7.5       48     490  PASS
stamp_days2                75       886.7        879.6   1.091        958.2     7.6       48     493  PASS
rate: target 900 MB/s of committed input where the output fits, 900 MB/s returned where it does not, no loss and a held sender where the turnaround exceeds the transmit FIFO; 10 of 10 runs met it, 0 listed runs missed it, wall 889 s
```
