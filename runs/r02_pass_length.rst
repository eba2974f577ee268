Pass length and the hash bank
=============================

The first whole-block simulation (two fields of 256 keypoints) gave records
equal to the model's, but pass 1 took 6,923 cycles and pass 2 6,845, against
3,832 in the cycle budget. One field's processing took about 13,900 of its
16,384 cycles.

Both passes lose the same cycles, so the cause lies before the lanes. The two
pairs of a cycle share the anchor and have neighbouring partners. The first
key layout ``{ta, tb, qdx, qdy}`` put ``qdy[1:0] ^ qdx[5:4]`` into the hash
bank, and neighbouring partners almost always share those bits, so most
cycles met a hash-bank conflict and issued one pair.

The key is now ``{ta, tb, qdy, qdx}``, so the hash bank is
``qdx[1:0] ^ qdy[3:2]``. The model and the cases follow the specification and
were made again. On the current cases the model counts at most 1,304 conflict
cycles in a workload field (34% on irregular layouts); the ``conflicts`` case
keeps a field built to put every pair in one bank.

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
pass 1, two 256-keypoint    6,923        not measured
fields (cycles)
``workload`` cycles per     not run      16,384
field
==========================  ===========  ===========

The pass lengths after the change are not visible at the ports and were not
measured; the figure that counts, cycles per field, is at its bound of 16,384
with ``px_ready`` never low in the ``workload`` run.
