First snoop engine placement
============================

The first snoop engine placement used the synthesis built against the given clock (20,624 cells) and the
stock placement steps without setup repair.

::

   worst slack max 53.0
   tns max 0.0
   Design area 7843 um^2 66% utilization.

The run decided the form of the hold bands. A band that was both soft and partial could not be read back
from the DEF, and a partial band failed legalization because the rows' end caps lie under it. The bands are
now soft blockages only, which global placement keeps clear and later legalization may fill with hold
buffers. The worst path, ``u_writeback.addr_id[5]`` to ``u_writeback.wb_addr[12]``, met with 38 to 53 ps
to spare.
