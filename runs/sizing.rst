Sizing of the entry array
=========================

The number of entries per dispatch bank (``ENTRIES_PER_BANK``) is the block's sizing parameter. The specification
accepts 12 to 24 and plans 16, and the issue rate is the same across that range because the credit loop is 10
cycles long. We synthesized the full RTL at several values with ``make synth SYNTH_PARAMS=ENTRIES_PER_BANK=N``
(slow corner, LVT and RVT, registers kept) on commit ``ecd1945`` and counted cells as the sign-off size check
counts them.

========== ============ ============ ==========================
Entries    Total cells  Picker       Difference from 50,000
========== ============ ============ ==========================
12         38,824       13,969       -11,176
14         48,611       20,593       -1,389
15         52,113       22,977       +2,113
16         55,320       24,698       +5,320
20         75,799       39,410       +25,799
24         99,562       57,362       +49,562
========== ============ ============ ==========================

The picker grows with the square of the entry count, since every entry compares its age with every other entry
once per cache bank, so it is 42% of the block at 14 entries and 58% at 24. The rest grows linearly, by about
1,500 cells per entry per bank. We set ``ENTRIES_PER_BANK`` to 14, whose count lies nearest 50,000. That gives 56
entries in all and leaves four entries of slack per bank over the 10 credits in flight at four loads a cycle.

At 14 entries the units count: picker 20,593; entry banks 4,049 to 4,112 each; issue 4,673; logic at the top
4,100; register block 1,570; dispatch 989; payload 231; predictor 103; and 20 macros. The Vt mix after synthesis
is 10.8% LVT and 89.2% RVT, with no SLVT.
