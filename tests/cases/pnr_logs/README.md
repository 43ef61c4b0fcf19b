# nextpnr logs for the sign-off scripts

The logs come from one nextpnr-ecp5 0.11 run of an eight-bit accumulator on the
LFE5U-85F, grade 8, at 104 MHz (`good`). The `hold` copy has two hold violations
inserted where nextpnr prints them, after the last critical path report, and
the `untimed` copy ends at the router with no timing report after it. `check.sh`
requires `pnr_summary.py` and `release_report.py` to accept the first and to
fail on the other two for the right reason.
