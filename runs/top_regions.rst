Placement regions at the top
============================

Run p5 left three groups of top paths late besides the store grant: the L2
output registers 350 to 390 um from the L2 pins (-54 ps at ``l2req_mask``),
``sd_valid`` to ``u_sd.sd_ready`` over 150 um (-60 ps), and the shootdown
range registers to the banks. The plan puts the L2 region under the L2 pins
at the east end of the north channel, and the shootdown control under its
pins in the south channel.

Run p8 moved the shootdown pins to their own span at the east end of the
south edge and added two regions: the shootdown handshake registers
(``u_sd.sd_ready``, ``sd_ack``, ``state``) under those pins, and the 348 L2
output registers (``u_l2_request.l2req_*``) in the north channel under the L2
pins. The port paths left the worst list, but the output registers now sat
far from the queues that feed them:

::

    u_l2_request.g_bank[1].u_request_queue.read_pointer -> u_l2_request.l2req_data[239]   -117.7

Run p9 put the whole L2 region (3,152 cells, 3,135 of them flops) in the
east two thirds of the north channel and the tops of vc and ec, about
2,960 um2 of rows. That crowded the region and the wires around it, and WNS
fell to -2,114 ps. Run p10 keeps only the shootdown region. The L2 output
registers are left to the placer until the L2 region gets an area of its own
in the outline, which the RTL-freeze floorplan must provide.

====  =========  ==========  ==================================================
Run   WNS (ps)   logic (ps)  worst logic path
====  =========  ==========  ==================================================
p5    -345.0     -125.1      ``g_bank[1].u_allocator.store_open`` to ``u_store_register``
p8    -225.5     -117.7      L2 request queue to ``u_l2_request.l2req_data``
p9    -2113.9    not timed   whole L2 region fenced
p10   -218.6     -85.7       ``g_bank[0].u_allocator.store_open`` to ``u_store_register.store_data[61]``
p11   -336.6     -63.6       ``g_bank[1].u_allocator.store_open`` to ``u_store_register.store_data[46]``
====  =========  ==========  ==================================================

The RTL of the hub, the L2 request port and the shootdown control changed
between p5 and p8, so the differences are not due to the regions alone.

Run p11 repeats p10 on newer RTL of the hub and the APB registers, with the
logic WNS at -63.6 ps, still on the store grant path
(``g_bank[1].u_allocator.store_open`` to ``u_store_register.store_data[46]``,
23 stages: 15 of grant logic, then buffers of the lane select and the mux).

In p10 the store grant path is the worst (20 gates of grant logic, then the
lane select fanned out to 288 bits), and the next is the region mask of the
shootdown control, ``u_sd.bank_sd_end[10]`` to ``u_sd.bank_sd_mask[15]``,
at -68.2 ps. WNS and most of TNS are still the scan paths of mode func.
