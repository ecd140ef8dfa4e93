Run 1: first synthesis of the whole design
==========================================

The first synthesis of the complete RTL (``TAPE_STREAMS`` = 16, 64-beat west
FIFO, 32 grant slots) was run with the flow's settings in ``flow/config.mk``.
It gave far more cells than the planned 50,000:

.. code-block:: text

   162524 2.99E+04 cells
   Chip area for module '\twa_top': 29927.940260

Per-unit syntheses of the same RTL located the cells. The west FIFO in
``twa_wan_rx`` (64 beats of 135 bits in flops, with an enable multiplexer per
bit and a 64-to-1 read multiplexer) took about 26,000 cells, the engine about
50,000 (its grant slots 16,000 and the stream table 16,000), and the data
buffer's per-row descriptors about 31,000.

The following changes were made, each without cutting a function:

* ``TAPE_STREAMS`` set to 8, the bottom of the accepted range, which is the
  setting nearest the planned size.
* The west FIFO cut to 40 beats, which still holds line rate at a decision
  latency of 20 core cycles.
* The grant slots and grant queue cut from 32 to 16, since one chunk of
  full-size frames already takes 136 of the 188 grantable rows.
* The engine's per-way slot matching and forwarding multiplexers replaced by
  one slot read per way in E1, and its output queues sized to what the
  arbiter reserves.

The engine fell to about 31,700 cells and ``twa_wan_rx`` to about 32,700 in
per-unit synthesis. The buffer descriptors were left in flops. The next
synthesis is run 2.
