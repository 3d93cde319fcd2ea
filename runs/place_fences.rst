Detailed placement in fences
============================

With the link and common regions as exclusive fences, detailed placement stopped twice with

::

   [ERROR DPL-0017] cannot place instance u_link1/u_lane2.queue\[245\]$_SDFFE_PP0P_.

after more than 8 minutes in the legalizer's fence mode, with the link regions about half full.
Repair buffers added after global placement join no group, so they were assigned to the group of their loads, which did not cure it.

Fix: before legalization each member is pulled inside its fence, the fences are lifted, the cells are legalized freely, and the regions are restored.
Legalization then took seconds, with an average displacement of 0.2 um and a largest of 43.9 um.
The fences are not enforced by the legalizer, so the floorplan check reports members found outside their region.
