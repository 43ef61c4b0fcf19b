# nextpnr logs for the sign-off scripts

The logs come from one nextpnr-ecp5 0.11 run of an eight-bit accumulator on the
LFE5U-85F, grade 8, at 104 MHz (`good`). The `hold` copy has two hold violations
inserted where nextpnr prints them, after the last critical path report, and
the `untimed` copy ends at the router with no timing report after it. The
`unrouted_global` copy promotes one more net (`rst_copy`) than it routes on
a global network, as nextpnr printed for reset nets with flip-flop and LUT
loads when the clocks already held networks 0 to 7. `check.sh` requires
`pnr_summary.py` to accept the first and to fail on the other three, and
`release_report.py` to give the first seed row no fault and to name the
fault of each of the other three in its own column, each for the right
reason. The `hold` and `unrouted_global` rows still show every clock as met,
since their fault is not a clock's.
