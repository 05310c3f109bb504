# Numerology taken at the boundary, FIFO pointers kept, tx_clk and up_clk resets at an edge

Three faults of the RTL at ef204cf, each with a check that failed on it and passes
after the mend. The old RTL was put back in a separate worktree or a copy outside the
repository for these runs and was not committed.

## Numerology written while synchronized

The parser's slot check and slot number and the rollover engine's window limits
took CONTROL's numerology at once, while the timebase changes at the next
half-subframe boundary. Mend: 4feb7ed, both units take the timebase's
numerology_active. Check: numerology_change, three runs.

On ef204cf all three runs fail with 25 model errors each, and none of the eight
frames of the old numbering is sent. From numerology 3 the parser drops them as
late, from numerology 2 as early beyond the horizon, because it numbers them in the
written numerology. From numerology 2 the configuration error is set at the first
pass after the write, 16,688 cycles before the boundary.

```
ERROR numerology 3 frame 0 (64 bytes, symbol 148 at numerology 3) not sent
ERROR flow 35 counter kind 1 is 8, expected 0
TEST numerology_change FAIL model: admission result 1, model 0 (target 148, symbol 146, flow 35) (25 errors)
ERROR STATUS 0x0000ff77 shows a configuration error before numerology 3 applies
ERROR configuration error set at cycle 125089, 16688 cycles before the half-subframe boundary
TEST numerology_change FAIL model: admission result 2, model 0 (target 75, symbol 73, flow 35) (25 errors)
```

After the mend all three pass with no model error (and tag_jumps still passes).

## Ingress FIFO pointer at an in_clk reset

The in_clk reset cleared visible_ptr and visible_gray asynchronously. A core edge
that took the cleared or torn pointer an edge before the request let the reader take
a word past the last commit. Mend: 38c9824, async_fifo keeps the pointer that the
other side reads until that side holds. Check: ingress_reset_skew.

On the FIFO of ef204cf the bench fails in 13 of the 37 trials with a late request
and in 9 of the 16 idle resets. Trials without skew, or with only the pointer bits
late, pass, since the request then holds the read side at the edge at which the
changed pointer arrives. A stale start of frame opens a frame that is closed as cut,
then handed - started wraps to three and three markers follow, so one reset counts
four frames that never arrived.

| Skew | Trials | Pointer cleared | Torn | Reads before the hold | Failed |
|---|---|---|---|---|---|
| none | 8 | 8 | 0 | 3 | 0 |
| request late | 19 | 19 | 0 | 34 | 7 |
| request and bits late | 18 | 18 | 18 | 33 | 6 |
| bits late | 19 | 19 | 19 | 14 | 0 |

```
ERROR 46978397: read past the last commit took frame 110 word 0, a word lost uncommitted in a reset
ERROR 46989063: frame 110 starts but was never handed
ERROR 47021061: cut marker, but every handed frame is started or already counted
64 resets, 16 of them idle (9 failed), 479 frames handed, 439 whole, 40 lost
rx_cut 65: 21 closes after fewer than four words, 15 after four or more, 20 markers
TEST unit_ingress_reset_skew FAIL 48 errors, first at 46978397: read past the last commit took frame 110 word 0, a word lost uncommitted in a reset
```

After the mend the bench passes with the default seed and seeds 1 to 6.

## Clears of the tx_clk and up_clk resets on both sides of an edge

The tx_clk and up_clk resets asserted at once when the core_clk request rose, so
their clears could land on both sides of the edge at which the output cells or the
serializers take a frame's last byte or word. Mend: a3621ab, domain_reset takes the
request through its two-flop synchronizer. Checks: tx_reset_skew with a third
clear order (line_final first) and rx_reset_skew failing in every copy whose count
disagrees with its link. Both take the reset from domain_reset; 766e172 is the same
module with the old behaviour.

tx_reset_skew on 766e172 fails with 65 errors. With line_final cleared 0.2 ns
before the edge that takes the last byte and line_enable 0.2 ns after it, the
output cells take the last byte with TX_EN high while frame_finished samples
line_last low, so the frame leaves TXD whole and is counted cut, in all 32 trials.

| Clears | Aimed edge | Trials | Cut | Miscounted | Bad moves |
|---|---|---|---|---|---|
| every order | preamble, data, loads last byte | 288 | 288 | 0 | 0 |
| state first | takes last byte | 32 | 0 | 0 | 0 |
| line_enable first | takes last byte | 32 | 32 | 0 | 0 |
| line_final first | takes last byte | 32 | 0 | 32 | 32 |
| every order | after last byte | 96 | 0 | 0 | 0 |

```
ERROR 102781600: finished_gray moved 0 times for a frame that left TXD whole
ERROR 103188217: line_final first, takes last byte, count 5: count_cut added 2, TXD expects 1
TEST unit_tx_reset_skew FAIL 65 errors, first at 102781600: finished_gray moved 0 times for a frame that left TXD whole
```

Run the same way, 3,823 frames were taken, 3,147 left TXD whole and 708 were
counted cut against 676 expected (a trial's count_cut also holds the next frame,
waiting in the TX FIFO and cut as it should be).

rx_reset_skew on 766e172 fails with 16 errors, all at last + 3, the edge at which
the serializers take A's last word and marker_through samples last_marker[1]. A
copy whose last_marker cleared first counted A as cut although its serializers
took it whole (11 copies), and one whose link stage cleared first counted it
forwarded with the word lost (5 copies). The rx_clk rows are unchanged.

| up_clk aimed edge | Copies | Forwarded | Cut | Cut, whole on link | Forwarded, cut on link |
|---|---|---|---|---|---|
| f - 1 | 32 | 32 | 0 | 0 | 0 |
| first word | 32 | 18 | 14 | 0 | 0 |
| middle words | 448 | 0 | 448 | 0 | 0 |
| last word | 32 | 0 | 32 | 0 | 0 |
| last + 1 | 32 | 0 | 32 | 0 | 0 |
| last + 2 | 32 | 0 | 32 | 0 | 0 |
| last + 3 | 32 | 15 | 17 | 11 | 5 |
| last + 4 | 32 | 32 | 0 | 0 | 0 |

```
ERROR 735031123: take of 16 words at f+18 (last + 3): copy 2 (up_word_valid 1, up_frame_ready 1, last_marker 2) counted 1 forwarded, 2 frames reached the serializers whole
ERROR 735031123: take of 16 words at f+18 (last + 3): copy 5 (up_frame_ready 1, merge read 1, link stages 5) counted 2 forwarded, 1 frames reached the serializers whole
TEST unit_rx_reset_skew FAIL 16 errors, first at 735031123: take of 16 words at f+18 (last + 3): copy 2 (up_word_valid 1, up_frame_ready 1, last_marker 2) counted 1 forwarded, 2 frames reached the serializers whole
```

After the mend both benches pass: no copy disagrees with its link, and in
tx_reset_skew 537 frames were counted cut against 537 expected. uplink_cut and
tx_port, which take the reset from domain_reset as well, pass on both versions.

The synchronizer moves the reset two tx_clk edges later after the request, so
resets_tx_last_byte and resets_tx_visible, which aim a RESET_CTRL write at a
chosen tx_clk cycle, no longer reached every offset of their range ("no tx_clk
reset could be placed in L+5", and V-2, V+0, V+2 to V+8). Every reset that did
land was counted as the pins showed. Their aim now allows for the synchronizer.
