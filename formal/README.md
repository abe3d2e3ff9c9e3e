# Equivalence proofs

Each proof records one refactor of a unit. It takes two fixed commits of the
unit from git into the build folder, never the working tree, so a checkout
needs its history, and the result does not change when the unit changes.

| Target | Reference | Changed copy | Planted faults, each must fail |
|---|---|---|---|
| `make formal-slot-manager` | 36c77ca | e9a19c9 | the two choices of `due_slot` swapped |
| `make formal-dispatcher` | 36c77ca | e9a19c9 | `record_past` misses a record one word too long, a header sent to the lanes of the record before |
| `make formal-mac-rx` | 2f962a1 | e9a19c9 | `band_at_max` one word early |

e9a19c9 is the last commit with the 28-byte slot descriptor, seven pass start
words and the 40-byte band end body. The units after it differ from the
reference on purpose, so their current RTL is covered by simulation only. The
one exception is the dispatcher's pair of length check flags, whose
assertions `make formal-dispatcher` also proves on the file of the working
tree.

A proof passes only when sby ends in PASS and every planted copy in FAIL. An
error, a time-out or an undecided induction fails the target.
