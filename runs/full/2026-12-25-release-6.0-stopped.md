# Release 6.0, first attempt at 2a4be6a (stopped)

make release was started from a clean clone of 2a4be6a at 03:17 UTC and stopped by
hand at 03:43, before any seed finished. At 2a4be6a both instances of async_fifo
stepped their visible pointer towards commit_seen, the copy of the commit
pointer a cycle old. The rates part failed rates_ingress.3 with a message that
the known-miss list does not accept:

```
MODEL ERROR cycle 95728: port 2 preamble at 95728.00 after predicted start 95728 (mask cycle 95704)
MODEL ERROR cycle 95983: port 2 preamble at 95983.00 after predicted start 95983 (mask cycle 95952)
...
FAIL rates_ingress.3 (980 s) model: port 2 preamble at 95728.00 after predicted start 95728 (mask cycle 95704) (10 errors)
```

On the TX FIFOs the extra cycle delays the port's first preamble byte past the
start that the shaper predicts, in a backlog where the grant comes close to
wire_free. The TX FIFOs are written in core_clk on power-on reset alone, so no
reset can land at one of their write edges and they do not need the extra
cycle. Fix (21c49a4): async_fifo takes ASYNC_WRITE_RESET, set in the ingress
FIFO only. The release was started again from a clean clone of 21c49a4
(runs/full/2026-12-25-release-6.0). The other parts of the stopped run were cut
short and their results were not kept.
