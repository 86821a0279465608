cluster-cts-2: SRAM clocks taken beside their writers, hold repaired
====================================================================

``make edv_cluster-cts`` with 4 threads on ``cluster-place-5`` and the tile's
clock-tree views, as in ``cluster-cts-1``. The tree builder is unchanged;
what changed is where the SRAMs' clock pins join it
(``flow/edv_cluster/sram_clocks.tcl``) and that hold is now repaired.

A full clock path from ``cluster-cts-1`` shows the cause of its -264.8 ps.
The mask queue's hold registers sit behind a clock gate that the tree builder
hangs on the tiles' macro tree, while the SRAM they write hung on an ungated
register leaf 70 um away, with 101 ps of wire behind a leaf of 29 sinks:

.. code-block:: text

   405.3 ^ clkbuf_leaf_20_clk/Y (BUFx24_ASAP7_75t_L)
   421.9 ^ u_mask_queue.u_hold_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
   482.2 ^ u_mask_queue.hold_bases[152]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   664.2 ^ clkbuf_leaf_38_clk_regs/Y (BUFx24_ASAP7_75t_L)
   765.3 ^ u_mask_queue.u_sram_gt.u_ram/clk (fakeram7_64x256)
  -264.8   slack (VIOLATED)

Five ways of joining the SRAM clocks on that tree were tried in scratch
sessions (placement parasitics, no repair) before this run:

=====================================================  ========  ==========  =========
SRAM clock taken from                                  hold      violators   setup
=====================================================  ========  ==========  =========
nearest ungated leaf (``cluster-cts-1``)               -264.8    2,646       +0.2
clock gates moved onto the register tree as well       -245.8    2,506       -79.5
input of the gate behind most writers                  -103.7    2,093       -122.5
register-tree net at the writers' mean, 150 um reach   -153.9    2,830       -0.1
register leaf 20 ps ahead of the first writer          -121.0    2,572       +0.2
any register-tree net 70 ps ahead, 60 um reach         -121.0    2,488       -12.3
=====================================================  ========  ==========  =========

Moving the gates did not help, because at SS the gated registers were
already within 72 ps of the ungated mean; the gap is a fast-corner effect of
the separate branches under the SDC's 5% derates. The gate input clears hold
at the SRAMs but costs setup at the reference buffer, whose chip enable comes
from ungated dispatcher registers through 680 ps of logic (-122.5 ps before
repair). The register-tree nets keep setup but are never early enough for
the mask queue within reach. The script now takes the gate input of the
majority of writers when it is at most 120 ps ahead of the first writer, and
otherwise the register-tree net 70 ps ahead of it within 60 um, and leaves
the chip enable to setup repair. Each SRAM gets a ``BUFx12f`` of its own
beside its clock pin. The mask queue and reference buffer SRAMs took their
gates' inputs, and the checkpoint SRAMs register-tree nets.

A first run with the last rule alone stalled in hold repair at
``u_mask_queue.u_sram_gt.u_ram/wd_in[142]`` (-103.9 ps for 510 iterations,
TNS -99,935 to -77,780 ps) and was stopped. With the gate rule the run
finished in 28.5 minutes:

.. code-block:: text

   SRAM u_mask_queue.u_sram_gt.u_ram on clknet_leaf_20_clk (405.3/721.5 ps at FF/SS) for 403 writers from 481.3/868.5 ps
   SRAM u_ref_buffer.gen_bank\[0\].u_sram.u_ram on net19786 (408.9/710.9 ps at FF/SS) for 179 writers from 503.9/882.1 ps
   [INFO RSZ-0094] Found 319 endpoints with setup violations.
   [INFO RSZ-0046] Found 1986 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 1.15
   worst slack min -77.92

Setup repair took the reference buffer's chip enable from -192.9 ps to met.
Hold repair was capped at 600 iterations and left 1,044 endpoints short
(TNS -13,501 ps, read again in a scratch session):

==========================================  ==========  ========
hold group (FF unless noted)                endpoints   worst
==========================================  ==========  ========
tile outputs to the gather chains           622         -39.3
``job_tdata`` to the parser                 320         -27.3
``scan_in[247]`` to its first register, SS  1           -77.9
the rest                                    101         -57.2
==========================================  ==========  ========

The SRAM inputs are clean. The remaining misses are on paths between the
tiles' views, the ports and registers on separate branches of the tree, and
go to flat timing and an ECO on the routed database.
