# Planted faults listed as equivalent

The fault table holds seven drawn faults. Three of them (1, 2 and 5, all in `book_engine`) were listed as equivalent to the original RTL from a reading of the code, so `make faults` never ran them. This record covers the formal check that now decides each such listing, `make faults-equiv`, and what it found. The runs used Yosys 0.69 on the RTL of commit de309d2, which later commits leave unchanged, with `LEVELS` at its default of 6. The last run of `make faults-equiv`, with the table and script of this change, ended `2 passed, 0 failed` in about 5.5 minutes.

## Method

`scripts/faults.py equiv` takes every row whose note begins with "equivalent". It finds the row's line as `make faults` does, applies the row's operator to that line again and stops if the result is not the table's mutated text, and plants the mutant in a copy of the tree with the same code as `make faults`. Yosys then reads the original and the mutant of the enclosing module separately, with the other files of the folder (the engine's two RAM modules) as black boxes, and runs `proc`, `memory -nomap` and `memory_map` on each. The engine's small LUT memories therefore become registers, and the block RAMs stay black boxes that `equiv_make` merges once their inputs are matched, so a RAM is shared rather than modelled. The check is then:

```
equiv_make [-blacklist unmatched] gold gate equiv
equiv_simple -seq 12
equiv_induct -ignore-unknown-cells -seq 12
equiv_status -assert
```

Every wire and register of the same name is matched, which includes every port and every register of the engine. A fault passes only when every `$equiv` cell is proven. An unproven cell, a Yosys error, a time-out (1,200 s) or an empty list of rows fails the target. The proof is of the usual `equiv_induct` kind: a mutant that has agreed with the original on every matched signal for 12 cycles never diverges from it, and the two start from the same state because matched registers are shared.

A few signals of a mutant may differ from the original in cycles in which nothing reads them. They are left out of the match by `tests/faults/unmatched.txt`, and the registers and ports that read them are still matched.

## Results

| Fault | Line now | Mutation | Left unmatched | Result | Time |
|---|---|---|---|---|---|
| 1 | 774 | `if (step[1])` inverted in front of `tick_bit` | `tick_bit`, `set_word`, `clear_word` | 20,545 of 20,545 proven | 188 s |
| 2 | 139 | `lowest8` returns 4 bits | none | 20,737 of 20,737 proven | 139 s |
| 5 | 648 | group test of 9 bits instead of 8 | `fifth_groups`, `fifth_scan`, `scan_pick`, `successor_tick_now` | 20,683 of 20,683 proven, then refused (below) | 152 s, with its old note |

The text `if (step[1])` of fault 1 now occurs at lines 513 and 774. The script takes the copy nearest the drawn line 755, which is the one that loads `tick_bit`, as the row's note says. The mutant loads `tick_bit` in every cycle except cycle 1 of a message. The tick is loaded in cycle 0 and holds to the end of the message, and `tick_bit` is read only in cycle 5, so both designs hold the same value there.

## Fault 5 is not equivalent

With `fifth_groups` left unmatched, every `$equiv` cell of fault 5 was proven. For groups 0 to 6 the extra bit is the lowest bit of the next group, which then outranks the group in the highest-group scan, as the note said. For group 7, however, the extra bit is bit 64 of the 64-bit `fifth_word_bits`. Yosys warns

```
book_engine.v:648: Warning: Range [64:56] select out of bounds on signal `\fifth_word_bits': Setting 1 MSB bits to undef.
```

and its SAT model reads the undefined bit as zero, so the proof assumed exactly what the note assumed. Verilog reads the bit as x. A small module of the same form, synthesized with `synth_ecp5 -nowidelut` and simulated on Yosys's cell models, set group 7 whenever the summary bit was set and the group was empty, so the synthesized mutant scans a wrong successor. Verilator reads the bit as zero in the engine's loop, which is why `make -s engine-short` passes on the mutant in 40 s (run of the row with `scripts/faults.py run` on a one-row table).

The equivalence check now refuses any mutant for which Yosys reports an undefined bit that the original does not have. With the row's old note, `make faults-equiv` reports

```
fault 5: FAILED, the mutant reads undefined bits at line 648: Range [64:56] select out of bounds ...
```

Fault 5 is therefore listed as not equivalent. No existing test caught it, so `tests/engine/tb_successor.v` (`make engine-successor`) was written: under Icarus it fills one slot with seven bids and then seven asks in one bitmap word, deletes the best level of each side and reads the record back. On the original it passes 3 of 3 checks. On the mutant the successor level is missing from both sides:

```
FAIL: successor of the tail taken into the cache
      prices     00000000000003f3000003f4000003f5000003f6000003f7
      expected   000003f2000003f3000003f4000003f5000003f6000003f7
1 passed, 2 failed
```

The row's check is now `make -s engine-short && make -s engine-successor`, and `make faults` runs it. In `make faults` after the change, faults 3 to 7 were all caught (`5 passed, 0 failed`), fault 5 in 48 s with the engine testbench passing 12 of 12 and the successor test failing 2 of 3.

## Seen to fail

Fault 7 (`drain_pointer` counted down instead of up), which the engine testbench catches, was listed as equivalent in a one-row copy of the table. The check on that copy ended after 549 s with

```
  Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$151816: \drain_pointer_gold [4] \drain_pointer_gate [4]
Found a total of 4 unproven $equiv cells.
ERROR: Found 4 unproven $equiv cells in 'equiv_status -assert'.
fault 7: FAILED, not proven in 549 s
```

An earlier form of the script ran `equiv_induct` without `-ignore-unknown-cells`. It stopped on the RAM black boxes whenever `equiv_simple` left a cell unproven, which also failed the target but decided nothing, so the option was added. A RAM cell is shared by both designs once `equiv_make` has merged it, so leaving it out of the induction leaves its outputs free but equal on both sides. A RAM that is not merged has free outputs on each side, which can only leave cells unproven.

## Not checked

The proofs cover `book_engine` alone at six levels. Five levels, the engine's surroundings in the card and the synthesized netlist were not checked. The first 12 cycles after reset are not proven separately; they rest on the shared start state and on the unmatched signals being loaded before use. Verilator's and Yosys's readings of the out-of-range bit were checked on a small module of the same form, not on the engine.

## The 16-entry stash

The 16-entry stash rewrote the lines of rows 6 (`{4'd0, victim_occupancy} > stat_stash_peak`) and 7 (the 3-bit step of `drain_pointer`), so both rows left the table, as the rule for a row whose line is gone says. Rows 8 and 9 were drawn in their place with `scripts/faults.py draw tests/faults/table.csv --seed 3006 rtl/engine/book_engine.v rtl/engine/book_engine.v`, and given the next free numbers. Row 8 takes the epoch of a swapped level's stash copy from the wrong bits (`swap_entry[53 - 48 +: 5]`), and row 9 inverts the cycle-3 enable of the message data register.

Row 2 widens `lowest8` to 4 bits. At release 2.0 every use kept its three low bits, and `make faults-equiv` proved it equivalent. The 16-entry stash's `lowest16` is `{1'b0, lowest8(v[7:0])}` or `{1'b1, lowest8(v[15:8])}` in a 4-bit result, so the widened result pushes the half-select bit out and an entry of 8 to 15 is taken as 0 to 7. The first release run of commit b1de07c failed `faults-equiv` on it:

```
fault 2: FAILED, not proven in 434 s (ERROR: Found 3 unproven $equiv cells in 'equiv_status -assert'.)
  Unproven $equiv ... \lowest_free_gold [3] \lowest_free_gate [3]
```

Run as an ordinary row, the engine testbench caught it in 40 s (`FAIL rated_load, ... stash: side 0 entry 8: expected valid key a837 ... RTL free`). Its note now says so, `make faults` runs it, and `make faults-equiv` proves only row 1. In that release run `make faults` caught rows 3, 4, 5, 8 and 9 (`5 passed, 0 failed`) and `make faults-equiv` proved row 1 in 61 s.
