# Walk stripes where Kept slots fill the dies

After flash resets in heavy full-line traffic the store path could stop for good with fifteen of sixteen slots Kept by cut stripes, the only Free slot on the parity die of its group's next page, and a copy-forward walk waiting in `CF_PLACE` with no walk stripe open. A walk stripe opened, like every new stripe, only in a group with a Free slot at a data position of its next page. No walk stripe could open, so no Kept line could be taken in place, and no Kept slot could be freed.

## Fix

A walk stripe now also opens where a data position's die holds a live Kept line (`grp_walk0`, `grp_walk1` and `can_walk_create` in the scheduler), because it can take that line in place (commit 8b3cc7d). Other stripes still need a Free slot. The Combining buffer chapter, section Programs cut by a flash reset, gives the rule and the progress argument.

While the buffer core testbench's new phase was built, the room test of group 1 turned out to read the wrong page bits: it took group 1's parity die from bits 4:2 of its page instead of bits 2:0, so group 1 could count its real parity die as room and a data die with a Free slot as its parity die (commit 7d8991c). On a60e2df, with all group-1 lines held, this stopped with group 1 Kept but die 8 Free, a data die of page 33, and no group-1 stripe could open.

## Buffer core testbench, `+kept_walk_room`

The phase parks data programs in their data input and cuts them with flash resets until one group has every slot Kept and the other every slot but a Free one on the parity die of its next page, with a walk's copy waiting and no walk stripe open. It prints the state when it comes and fails at set-up if it does not come within 40 resets, then needs every store acknowledged, every walk ended, every accumulator released and a full read-back.

| Commit | Seeds 1 to 8 |
|---|---|
| a60e2df (before) | the state comes after 11 resets (about cycle 373,000), then every seed stops: 64 requests queued, 5 stripes held, 15 lines waiting to be staged again |
| 8b3cc7d | the state comes after 19 resets, every seed passes (40,827 to 40,913 checks), drained about 120,000 cycles after the state |
| 17ea34f | the state comes after 7 resets (seed 1: group 1 all Kept, group 0 Free only on slot 5, the parity die of page 5); every seed passes (39,943 to 43,734 checks), every store acknowledged 127,575 cycles after the state on seed 1 |

The seeds change the runs little, so eight seeds are close to eight copies of one run. Built with `LINES_PER_DIE` 2 the phase keeps at most 28 of 32 slots Kept in 40 resets and fails at set-up on both commits, so the two-line form was not run (README known issues).
