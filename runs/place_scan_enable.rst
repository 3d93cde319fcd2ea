Global placement stalled on the scan enable
===========================================

The first timing-driven global placement ran past 25 minutes at about 0.7 overflow without progress.
The placer's timing pass repairs the design virtually at each overflow step, and after the scan flop swap ``scan_en`` drove the SE pin of every one of about 12,600 flops.
Buffering that one net again and again was where the time went.

Fix: the swap leaves SE and SI open, and the stitch after global placement connects them, so the placer never sees the enable net.
A placement without timing drive took 96 s on the same database, which showed that the placer itself was not the limit.
