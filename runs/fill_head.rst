Fill head rule
=====================================================  =============  ===============  =================
Head rule                                              Forced writes  Refused samples  Samples per cycle
=====================================================  =============  ===============  =================
Every full queue first, forced                         254            75               0.9608
A full queue only when no idle bank has a queued word  37             0                0.9620
=====================================================  =============  ===============  =================

A queue of eight words is one row's share of its column bank, so with the
first rule a queue filled, and was forced, with nearly every row. With the
second rule a full queue is forced only when nothing else can be written,
which at 5 degrees happens only at bank changes and never takes a macro that
a read wants. The zoom case of the ``fill`` run still refuses and replays
196 samples with the second rule, so the replay path stays exercised, and
every run passes with either rule.
