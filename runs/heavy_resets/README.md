# Flash resets in heavy traffic

With full-line traffic over a pool of LLAs and three flash resets in mid-stream, the store path stopped for good. The Combining buffer chapter's progress argument for cut programs left out two cases, and both stopped the buffer.

## Cause

A failed data line kept its pending-program entry until the tag stage took its restage. A newer Open version of the same LLA kept its version flag until then, so priority 3a could not close it. A rebuild whose stripe held such a line waited in its freeze, and the fills in the stripes that were not held waited for the one rebuild engine. Their stripes kept their accumulators, so the restage at the head of the queue, which needed a new position, waited at the tag stage, and the restage that would have cleared the flag waited behind it.

A flash reset that cuts a page in every active stripe leaves no accumulator free. The copies of a copy-forward walk went through the tag stage, where a store waited for an accumulator that only a walk could free.

Two more faults came up with variants of the buffer core testbench's stimulus:

- The pending-program table was walked once, when a store started to wait at T2. An older version still in a slot at that time, issued later and freed by its swap before the store took its slot, was neither in the store's slot match nor in its table answer, so the new version got no version flag. With long waits at T2, loads read stale bytes. No flash reset is needed for this fault.
- With program failures alone, the rebuild engine waited in a freeze for an Open line whose staged older version waited for the rebuild engine.

## Fix

- A failed line releases its table entry as soon as its own swap is answered and its slot freed or kept. The release is a pass broadcast marked failed, which clears the version flag of a newer Open version but marks no kept slot passed. That version's fill reads the degraded entry, so it takes the failed line's bytes. The restage queue then holds only LLAs (64 entries), and the tag stage drops a staged line when a version of its LLA is in a slot or in the table (commit 6e51dda).
- A fill's freeze that has not settled after 16,384 cycles gives way when another fill waits (commit 6e51dda).
- Stores, failed lines and reclaim copies open a stripe only while fewer than five stripes are active besides a walk's own stripe, held ones included, so one accumulator always remains for a copy-forward walk. The walk's copies skip the tag stage: after a walk of the table for the copy's LLA, the front places the copy in the walk stripe in a cycle when T2 holds no first beat that will allocate that LLA, closes an Open version by a flush mark, or drops the copy. A first beat of the LLA that waits at T2 takes the copy's position instead. The walk stripe takes nothing else, and no seal or freeze shuts it while the walk runs. Other stripes open in the other group meanwhile, and after 256 cycles without a position on a die with a Free slot another walk stripe opens. A copy-forward walk cuts in on a reclaim walk that waits for its copies (commit df8fac9).
- An issue of a waiting store's LLA sets the store's table answer, and a slot placed by a walk's copy leaves a waiting store's match (commit 6215764).
- The copy port's own slot writes share the tag stage's (commit 2594397), and the reclaim copy limit is compared on a registered count, the worst path out of context afterwards (commit f5d172c).

## Runs

Verilator 5.046 on the shared machine, 15 cores at a load of 9 to 23. "Before" is commit db69931 (the RTL of main), "after" is commit f5d172c unless a row says otherwise.

RUNS_TABLE

## Not run, and open

OPEN_TEXT
