Engine injection pick at synthesis
==================================

Run: trial synthesis of ``d2d_engine`` at 709 ps, slow corner, RTL of commit
def9e42, before the project's constraints existed (RVT cells only, no port
delays).

The first synthesis gave 55,019 cells (22,547 registers) and missed the clock by
316 ps by the layout estimate. The latest path ran from a queue's read pointer
through the head destination, the window check and the round-robin arbiter into
the 464-bit selection of stage 1 of the stamp:

::

   u_inject.g_queue[1].u_fifo.read_pointer[1] -> head destination -> window room
   -> arbiter -> 464-bit selection -> u_stamp.stage1_flit[61]      missed by 316 ps

The pick read the queues' storage through their read pointers, and every
per-destination test compared an index. The fix kept each queue's oldest entry in
a head register, so the pick and the selection start from flip-flops, formed the
window range checks for every destination in parallel, and built ack flits beside
their arbiter (commit 706de27). A second pass split the CRC-16 check of incoming
acks into three partial CRCs ahead of the ack input register and replaced index
compares by one-hot peer decodes (commit 1a76f2b).

.. list-table::
   :header-rows: 1

   * - Commit
     - Vt mix
     - Cells
     - Estimated slack at 21 ps uncertainty
     - At 51 ps
   * - def9e42
     - RVT
     - 55,019
     - -316 ps
     - not run
   * - def9e42
     - RVT, LVT, SLVT
     - 50,782
     - -157 ps
     - not run
   * - 706de27
     - RVT, LVT, SLVT
     - 57,371
     - +1 ps
     - -39 ps
   * - 29809cc
     - RVT, LVT, SLVT
     - 57,743
     - -30 ps
     - -34 ps
   * - 1a76f2b
     - RVT, LVT, SLVT
     - 58,052
     - +0.2 ps
     - +1.9 ps

Synthesis trades spare time back for area once the clock is met, so the runs at
51 ps of uncertainty are the better measure of margin. Latency at the ports did
not change.
