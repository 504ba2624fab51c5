# BAD_FRAMES at the receiver's alignment

## Cause

In `link_rx` the header decode (`header_ok`, `word_data`, `word_idle`, `word_train`) describes the deskewed word of the cycle before, while `header_bad`, `hunt_bad`, the CRC start (`mixed`) and the frame start take `aligned` of the current cycle. In the first aligned cycle the deframer therefore judges the last word received before the alignment. When that word is a non-header word of the host's training control frame (its flags word or CRC), BAD_FRAMES rises by one more than it should. When it is the control frame's header, the deframer starts a frame from it. The expected behaviour is that the deframer starts with the first word after the alignment (host link chapter, Training and alignment).

## Test

The link unit testbench gained a phase of six retrains while up. The host sends the bare training pattern for about 4 us, so the device retrains, and then trains with 30 training words and a control frame, repeated. The alignment ends a fixed number of words after the receiver's reset, so the number of pattern words sent after that reset picks the last word before the alignment. The deskew's length depends on the parity of that number (the odd numbers ended it eight cycles sooner in these runs), so the first two retrains measure the offset for an even and an odd number, and the other four aim at the control frame's header, flags word, zero word and CRC.

A reference deframer reads the device's deskewed words, starts between frames on the first aligned word and counts bad frames by the rules of the Host interface. Over each retrain BAD_FRAMES must rise by exactly its count, and no NAK may be sent. When the alignment ends inside the control frame, the rest of the frame is read as unparsable headers, so the reference expects 2, 1, 1 and 0 bad frames after the header, flags word, zero word and CRC. A second check asks that the alignments ended after the header, the flags word and the CRC at least once each.

## Runs

Command: `bash tb/unit/link/run.sh` on commit d4bbfe6, Icarus 13.0 (Verilator 5.046 for the elaboration), on the shared machine. The RTL is that of a86c8a5. The "scratch fix" runs compiled the same files with a copy of `link_rx.v` in place of `rtl/link/link_rx.v`, in which the header decode is qualified by `aligned` delayed one cycle (in `header_bad`, `hunt_bad`, the CRC start and the frame start). The "decode flags only" run used a copy with only `header_bad` and `hunt_bad` qualified. Neither copy was committed.

| Last word before the alignment | Expected | a86c8a5 | Scratch fix |
|---|---|---|---|
| training word (retrain 0) | +0 | +0 | +0 |
| zero word of the control frame (retrains 1 and 5) | +1 | +1 | +1 |
| CRC of the control frame (retrain 2) | +0 | +1 | +0 |
| header of the control frame (retrain 3) | +2 | +0 | +2 |
| flags word of the control frame (retrain 4) | +1 | +2 | +1 |
| testbench result | | 40 passed, 1 failed | 41 passed, 0 failed |

```
    retrain 2: 416 pattern words after the reset, first aligned word 4 after the host control header (ffffffff, before it 2c32b269), BAD_FRAMES +1, expected +0
    retrain 3: 411 pattern words after the reset, first aligned word 1 after the host control header (000c0214, before it 000000c1), BAD_FRAMES +0, expected +2
    retrain 4: 418 pattern words after the reset, first aligned word 2 after the host control header (00000000, before it 000c0216), BAD_FRAMES +2, expected +1
[1763786 ns] FAIL BAD_FRAMES counts only words from the alignment on, no NAK
40 passed, 1 failed
```

The full runs ended at 2,439.9 us (a86c8a5) and 2,440.4 us (scratch fix) of simulated time, against 1,815.8 us before the phase, so the phase adds about 624 us. The run without the phase took 1 min 39 s at a load average of 1, and a run with it 2 min 27 s at a load average of 8 to 12. At the quiet machine's rate of about 18 us a second the phase costs some 34 s, and the shortened copy below took 42 s in all.

A shortened copy of the testbench with only the initial training, the plain traffic and this phase was run as well. On a86c8a5 it failed the same way (retrains after the CRC, the header and the flags word at +1, +0 and +2 against +0, +2 and +1). With the scratch fix it passed. With the decode flags only it failed after the header alone (+0 against +2), because the frame still started from the header received before the alignment.

Two earlier forms of the phase were seen to fail the check on the words reached. The first took the pattern length from the start of the pattern, and the link reset ends a varying number of core clocks after that, so the alignment landed up to 6 words from its aim. The second counted from the receiver's reset but used one offset for both parities, and the odd retrains landed eight words early. Neither reached the header and the flags word.

Not run: `scripts/run_units.sh`, any top-level case, and the phase on a committed fix of `link_rx`, since none exists at this commit. Until the fix lands, `tb/unit/link/run.sh` and with it the unit stage of CI fail on this phase.
