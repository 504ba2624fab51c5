# Copy-forward walks that always finish

After three flash resets in heavy full-line traffic the store path of commit 9c45668 stopped for good on some seeds: five stripes were held for walks (one of them an earlier walk stripe that the third reset had cut), and the sixth accumulator held a walk stripe whose open positions all lay on dies whose only slot (one line per die) was Kept by a cut stripe. No copy could be placed, no other walk stripe could open, and the Kept slots were freed only by the walks.

## Cause

Two budgets ran out at once. A walk stripe that a reset cut became a held stripe of its own, so resets could leave every accumulator held by stripes waiting for walks. And a Kept slot took its die until its stripe's walk had ended, so Kept slots of cut stripes could take every die on which the walk stripe still had a position.

## Fix

The budgets are unchanged (six accumulators, one or two lines per die, one rebuild engine). The rules are in the Combining buffer chapter, section Programs cut by a flash reset; the review of the plan and its ten findings are in the design review, findings WR-1 to WR-10.

- A Kept line goes into a walk stripe in its own slot, at the position on its die, and a fold job of the rebuild engine moves its bytes into the walk stripe's accumulator and out of its old stripe's, which then leaves that position out of its rebuilds. A Kept slot whose LLA has passed again is folded out and freed. A walk whose copy has found no position for 256 cycles takes any Kept line that can go in place and seals the other stripes of the walk stripe's group (commit 1927222).
- A walk stripe moves the map only once it has passed whole. A failed or cut program gives it up: its copies' slots are freed, its in-place lines go back to Kept, and it needs no walk. At most five accumulators can then be held (commit 1927222).
- Copies go first to stripes that stores fill, and a copy with no position opens such a stripe while the five-stripe limit allows, so walk stripes, which take no stores, open only when every accumulator but one is taken. A walk stripe takes reclaim copies too (commit 1927222).
- Moved slots stay in the rebuild lookup until the loads that read the old entry have drained; fold jobs go first in the rebuild engine; a freeze that has not settled gives way and rests; the floor counts Programming lines without a pass; a walk stripe's Programming lines do not count as draining; the die order skips a stripe that has issued there; the last page of a row is left to staged lines and copies while no erased row follows (commit 1927222).
- The walk stripe's swaps and give-ups are found in registered steps, and a stale Kept copy whose newer program failed is folded out and freed (commit c420767).
