# Feed port: leave after a query, and link return while in reset

Two faults of the feed port, both seen at the card's pins in the top-level testbench. The IGMP fix is commit d945fac; the link fix, after a first version that nextpnr could not place, is commit b737897.

## Leave after a query

A leave written to `COMMAND` cleared `report_pending` in the IGMP sender but not `query_count`, the 10 us delay of a query's answer. When the count reached 1 the answer was queued again, whatever `ENABLE` then was, so the port sent the leave and then, 10.50 us after the query, the query's membership report. A snooping switch then keeps forwarding the group that the host has just left. A leave now clears the query delay and the 1,000 ms repeat after a link return, and a leave in the cycle of a link edge, a repeat or a period drops that report (*Feed port operation*, *IGMP sender*).

## Link return while the port is in reset

The port takes `rx_reset` through two rx_clk registers, and `link_up` and the receive beat have no reset. While RXC is stopped none of them can change, so a receive-domain reset asserted then reached none of the port's logic. On the first edges of a returning RXC the beat moved while `link_up` still held its value from before the stop, and the book and transmit sides took that as a live link until the delayed reset cleared the in-band status. `rx_link` and the IGMP sender's link rose for a few cycles inside the reset, the arbiter counted a second loss when they fell again, and the sender saw two link returns.

The first fix cleared `link_up` and preset both reset registers asynchronously with `rx_reset`, and pinned the three registers of each port together in one tile, since their clock and set/reset are shared by no other flip-flop of the feed regions. Both cases passed, but nextpnr-ecp5 0.11.1 aborted every placement within five minutes, at the first iteration of its annealing refinement after strict legalisation:

```
Info:   at iteration #1: temp = 0.000000, timing cost = 3883, wirelen = 584126
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

| Netlist and floorplan (seed 1 unless noted) | Annealer |
|---|---|
| asynchronous fix, three registers per port pinned together (seeds 1 and 2; seeds 1 to 4 of the release run of 3299936) | aborted at iteration 1 |
| asynchronous fix, only `rx_reset_local` pinned | past iteration 10 |
| asynchronous fix, none of the three pinned | past iteration 10 |
| `link_up` cleared asynchronously, reset registers and floorplan of bc6f0bf | past iteration 5 |
| bc6f0bf | past iteration 5 |
| reset through the link synchronizers (b737897's `feed_port`) | past iteration 1 |

The cause inside nextpnr was not looked for. The fix that stays takes `rx_reset` into both link synchronizers beside `link_up` and the beat, so each side holds its link low while the reset is high. The port keeps the registers and the floorplan of release 3.0. Because `rx_reset` is released 16 rx_clk cycles after RXC returns, and `link_up` is low from the fourth edge, the synchronized reset falls at least 12 rx_clk cycles after the synchronized `link_up`. The rest of the port still runs two edges on its state from before the stop (README, known issue 25).

## Cases

Both cases were written from the interface documents. Short form, seed 1, on the RTL of bc6f0bf (before) and of b737897 (after):

| Case | Before | After |
|---|---|---|
| `igmp_leave_query`, both orders on every port | FAIL, 16 of 2,165 checks: every round sent the leave (2.45 us, or 1.81 us after `ENABLE` was cleared) and then the report at 10.50 us | pass, 2,165 checks |
| `link_return_in_reset`, 48 returns and four board-reset returns | FAIL, 116 of 16,403 checks: 15 returns with `rx_link` high in reset, 15 with an extra loss, 26 with reports at 0.48 to 0.49 us and 1.57 to 1.58 us | pass, 16,403 checks; full form pass at seeds 1 to 6, 96 returns each: `rx_link` up 189 to 204 ns and the one report 0.62 to 0.63 us after RXC returned, the port out of reset after 124 to 139 ns |

```
port 0 (leave alone): TXD after the query: leave at 2.45 us, report at 10.50 us
port 0 (ENABLE cleared, then leave): TXD after the query: leave at 1.81 us, report at 10.50 us
48 returns: 15 with rx_link high in reset, 15 with an extra loss, 26 with more than one report
case link_return_in_reset: FAIL, 16403 checks, 116 failed, 2277.3 us simulated
```

At five levels (`LEVELS=5`, short form, seed 1) the old RTL failed both cases (16 of 2,266 checks, and 133 of 16,425 with 19 returns high in reset, 19 extra losses and 24 double reports), and the RTL of 75b6c0c passed both.

`igmp_leave_query` also passed in the full form at seeds 1 to 6 on the first fix, whose IGMP sender is the one kept. It runs its rounds with heartbeats only, because the reference model does not follow `ENABLE` (README, known issue 24). The documents give no bound on `rx_link` after a return out of reset, so the case allows 1 us. The top-level short form gave 44 of 44 at seed 1 on b737897.

Not run on b737897 before the release run: `feed_port` out of context (it met 167 MHz on both seeds with the asynchronous fix). The release run of b737897's merge is in the record of the release runs.
