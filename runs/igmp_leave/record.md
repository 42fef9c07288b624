# IGMP sender: leave around a link return

A leave command (`COMMAND` = 2, `command_leave` inside the sender) in the tx_clk cycle where the sender's registered link rise `link_rose` was high cancelled the link-return report, but `repeat_left` was still loaded, so a membership report left 999 to 1,000 ms after the link return. A leave in the cycle after `link_rose`, with the return report pending and not started, let that report start, so the port sent the report and then the leave. Both break the rule that a leave cancels every report that has not started, including the repeat after a link return (*Feed port operation*, *IGMP sender* and *Where requests meet*). Commit 44bd354 clears `repeat_left` on a leave ahead of `link_rose` and holds off the start of a pending report in the cycle of a leave. It also passes `IGMP_TICK_CYCLES` from `card` down to the four senders.

## Case

`igmp_leave_link_return` joins each feed port (`GROUP` set, `CONTROL` = 1, one report checked), sets `REPORT_INTERVAL` to 16,777,215 ticks and leaves only heartbeats on the lines. In each round every port in turn, 4 us apart, loses its in-band link (1000 Mb/s) for 3 us and gets it back, and `COMMAND` = 2 goes through the host bridge to reach that port's sender at a set time from its `link_rose` cycle. `ENABLE` stays set and the link stays up. A first round places each leave 10 us after the return and measures the two latencies (link return at the pins to `link_rose` 81 to 90 ns, write handed to the USB chip to `command_leave` 345 ns, about 335 ns as the mean over the sweep). The sweep then aims the leave from -28 to +28 ns around `link_rose` in 1 ns steps, 57 rounds of 4 ports, and re-aims from the mean latencies after each round.

Read-only probes of each sender (`link_last`, `link_rose`, `command_leave`, `start`, `sending_leave`) place every leave as a whole number of cycles from the `link_rose` cycle. Each trial must give exactly one leave on TXD. A report ahead of it is allowed only if the sender started it no later than the cycle of the leave command. After a leave that the sender took before it saw the link (2 or more cycles ahead of `link_rose`) the return still owes its report and its repeat, so the case expects them. After any later leave it expects no report up to the end of the window. `REPORTS_SENT` and `LEAVES_SENT` must match TXD in every round. The case fails unless some trial had `command_leave` and `link_rose` high in one cycle, and some trial had the leave one cycle later. With the sweep moved 64 ns late (a build with the edit, reverted before the commit) it gave 228 trials all after that cycle, and these two checks failed.

With the card's 1 ms tick the window is 30 us after the last return of the round, and the case prints that the repeat was not checked. `make top-tick` builds the card with `-GIGMP_TICK_CYCLES=20` (a 160 ns tick, `-DIGMP_TICK_CYCLES=20` for the testbench) in its own object folder and runs only this case. Its window runs 1,100 ticks (176 us), so it covers the repeat at 159.84 to 160 us after the return. Trials whose leave came ahead of the link must then show the repeat 999 to 1,012.5 ticks after `link_rose`, and the case fails if none does.

## Before and after

Before is a copy of rtl/ with the `igmp_sender.v` of 44bd354^ (its sender already had the tick parameter) and the `card.v` and `feed_port.v` of 44bd354. After is rtl/ of 44bd354. The short form was run at LEVELS=6.

| Build, seed | Before | After |
|---|---|---|
| 1 ms tick, seed 1 | FAIL, 13 of 6,674 checks: the 13 trials at +1 cycle | pass, 6,596 checks |
| 1 ms tick, seed 2 | FAIL, 25 of 6,836: the 25 trials at +1 | pass, 6,686 |
| 1 ms tick, seed 3 | FAIL, 26 of 7,137: the 26 trials at +1 | pass, 6,981 |
| 20-cycle tick, seed 1 | FAIL, 65 of 7,934: the 53 trials at 0 and the 12 at +1 | pass, 7,544 |
| 20-cycle tick, seed 2 | FAIL, 71 of 7,850: 43 at 0, 28 at +1 | pass, 7,424 |
| 20-cycle tick, seed 3 | FAIL, 65 of 7,713: 44 at 0, 21 at +1 | pass, 7,323 |

Every other trial passed on both senders. The old sender failed only at 0 and +1 cycles from `link_rose`, and at 0 only where the window reached the repeat. In the printed failures its repeat left 1,001.80 to 1,002.76 ticks after the `link_rose` cycle, which is 999 to 1,000 ticks plus the 0.43 us from a report's decision to the pins.

```
FAIL port 0, target -7 ns, leave +0 cycles from link_rose: 1 membership reports after the leave, 0 expected, at 160.30 us (1001.90 ticks) after the link_rose cycle (Feed port operation, Where requests meet)
FAIL port 0, target -6 ns, leave +1 cycles from link_rose: report sent before the leave with its start at +1 cycles from the leave command (TXD: report at +0.43 us, leave at +1.52 us) (Feed port operation, Where requests meet)
```

Where the 228 trials of each passing run landed, counted from the `link_rose` cycle:

| Build, seed | Before it | In it | After it | Repeat seen (trials) |
|---|---|---|---|---|
| 1 ms tick, seed 1 | 97 | 51 | 80 (13 at +1) | not checked |
| 1 ms tick, seed 2 | 92 | 40 | 96 (25 at +1) | not checked |
| 1 ms tick, seed 3 | 91 | 42 | 95 (26 at +1) | not checked |
| 20-cycle tick, seed 1 | 89 | 53 | 86 (12 at +1) | 83 |
| 20-cycle tick, seed 2 | 87 | 43 | 98 (28 at +1) | 72 |
| 20-cycle tick, seed 3 | 91 | 44 | 93 (21 at +1) | 64 |

The leaves spread over -5 to +6 cycles. The writes cross from usb_clk, whose 16.7 ns period is two tx_clk cycles. On the RTL of 44bd354 the case also passed in the full form at seed 1 (7,657 checks, 43 trials in the cycle) and at LEVELS=5, seed 1 (6,683 checks). `make top-short` on c97b9b6 gave 45 passed, 0 failed (44 cases before this one) in 127 s.

## Times

The case takes about 6 s in the short form and 7 s in the full form at the 1 ms tick, so it is kept in both. `make top-tick` took 49 s from an empty object folder at the default JOBS=2 (29.5 s of Verilator build, about 19 s of run), which adds under a minute to CI.

## Not checked

The repeat was checked only with the 20-cycle tick. With the card's own tick of 125,000 cycles no case waits the 1,000 ms after a leave. Which report had started is taken from the sender's `start` register, because the interface gives no bound at the pins for the start of a link-return report. The rounds returned the ports' links 4 us apart, never in one cycle, and only by in-band status with RXC running. A stopped RXC and a receive-domain reset were not used as the link loss. The other report triggers that can meet a leave (period, query and `COMMAND` bit 0) were not swept by this case.

## Release run

CI from a clean clone of 902c22a, with the version register at 0x00030002 and design review row 67, printed `1039 passed, 0 failed` with `top-short` at 45 of 45 and `top-tick` at 1 of 1 (66 s). The release run of 902c22a passed `igmp_leave_link_return` in the full form (7,657 checks, 43 of 228 trials in the `link_rose` cycle) and `top-tick` (7,544 checks, 53 trials in the cycle, the repeat seen in 83), and all four seeds met every clock (record of the release runs, *Release run of commit 902c22a*).
