tp05 to tp07: the top placed on the placed slice's views
========================================================

With the slice's own abstract (192.996 x 192.780 um, from the placed slice)
the floorplan rules give a die of 857.7 x 480.6 um, 25% wider and 22% taller
than with the provisional 150 um block, and a column pitch of 203.1 um
against the 160 um that the switch's link classes were set for. The slice's
Liberty also brings arcs that the provisional view lacked, chiefly from
``rst_n`` to the ready outputs (about 475 ps of setup at the pin and a
combinational arc to ``rop_ev_ready``, ``rop_fill_req_ready`` and
``sw_rsp_ready``).

tp05 is the committed flow (L2 output FIFOs held at the spine's ends). tp06
also holds each slice's two reset-branch registers in a 10 um box at the
slice's ``rst_n`` pin, and tp07 adds the gates between them and the pin
(the cells that drive that pin and nothing else). All three are at SS with
ideal clocks.

==================== ============ ============ ============
figure               tp05         tp06         tp07
==================== ============ ============ ============
WNS                  -326.8 ps    -326.0 ps    -379.9 ps
TNS                  -449.8 ns    -411.3 ns    -500.3 ns
failing endpoints    3,730        3,685        3,764
hold WNS (ideal)     2.0 ps       -26.9 ps     -27.4 ps
release into slice 3 (not run)    -297.2 ps    -218.4 ps
==================== ============ ============ ============

tp07 is kept, because the reset release into each slice must arrive within
the cycle (a later pin arrival would release the slice's registers on
different edges), and it is the best on that path. Its worse WNS comes from
the asynchronous paths from ``u_pll/lock``, which now run the die's width
to a gate next to the far slice. The ten worst endpoints of tp07:

============================================================= =========================== =========
endpoint                                                      start                       slack
============================================================= =========================== =========
``u_switch.u_response.egress[7].u_egress.read_slot/D``        ``u_pll/lock``              -413.5 ps
``u_switch.u_response.egress[7].u_egress.occupied[1]/D``      ``u_pll/lock``              -396.9 ps
``u_slice_7/rst_n``                                           ``u_pll/lock``              -392.2 ps
``l2p1_rsp_ready``                                            response ingress[1]         -379.9 ps
``u_slice_3/rst_n``                                           ``u_pll/lock``              -377.6 ps
``u_switch.u_response.egress[3].u_egress.occupied[1]/D``      ``u_pll/lock``              -376.4 ps
``rop7_ev_ready``                                             ``u_pll/lock``              -374.3 ps
``rop7_fill_req_ready``                                       ``u_pll/lock``              -374.0 ps
``u_switch.u_response.egress[3].u_egress.read_slot/D``        ``u_pll/lock``              -370.8 ps
``u_switch.u_response.egress[7].u_egress.occupied[0]/D``      ``u_pll/lock``              -369.4 ps
============================================================= =========================== =========

The failing endpoints fall into three groups:

- Write and read port FIFOs (2,554 and 560 endpoints, up to -255 ps). A link's
  transport FIFO must pop within a cycle from the port arbiter. On this die
  it stands about 350 um from the port, and the arbiter's grant and select
  then cross the spine in the same cycle, for example from
  ``u_switch.u_write.spine[1].lane[1]`` to ``u_switch.u_write.egress[7]`` at
  -244 ps.
- Asynchronous reset and lock (up to -413 ps). The 1 ns bound from
  ``rst_n`` or ``u_pll/lock`` includes the slice's 475 ps of ``rst_n`` setup,
  which leaves about 525 ps for up to 850 um of wire from the west column.
- The registered reset release into the slices and on through their ready
  outputs (-218 ps into ``u_slice_3/rst_n``, -200 ps at ``rop3_ev_ready``),
  against the slice's 150 ps budget for ``rst_n``, and the L2 response
  readies (-380 ps), whose FIFOs are not held at the pins.

With the same rules as the switch's own table (request pins about 52 um and
response pins about 142 um into the slice, 60 um to the spine and along it),
the new floorplan gives these link lengths and classes:

========================== ============ ============ ============ ============
link                       column 0     column 1     column 2     column 3
========================== ============ ============ ============ ============
requests, to west ports    157 um, 0    360 um, 1    563 um, 2    767 um, 3
requests, to east ports    821 um, --   617 um, 3    414 um, 2    211 um, 1
responses, from west ports 247 um, 1    450 um, 2    653 um, 3    857 um, --
responses, from east ports 731 um, 3    527 um, 2    324 um, 1    121 um, 0
========================== ============ ============ ============ ============

Two links are longer than the 800 um that class 3 covers, and most of the
others have moved up a class. The switch's class parameters, or its stage
structure, must follow the new floorplan before the port FIFO paths can
close, and the reset bound and the slice's ``rst_n`` budget need a second
look with the die at this size. None of these runs had a clock tree, hold
repair or routing.
