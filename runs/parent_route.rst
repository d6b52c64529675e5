Parent routing trial: both copies routed from the abstract
==========================================================

The abstract of the block, ``build/views/shale_blc.lef``, was read by the router in an empty parent that holds
both copies of the block, and every signal pin of both copies was routed to a port on the parent's edge. The
abstract was built from the 1.0 database ``build/final.odb`` (sha256 ``312eee3022a1``) at commit 7131461 by
``make views``, and is identical to the committed ``views/shale_blc.lef``. The run is ``make parent-route``
(``flow/parent_route.tcl``), with its log in ``build/logs/parent_route.log`` and its summary, routed DEF and
DRC reports in ``build/parent_route/``.

Setup
-----

The script reads the kit's technology LEF and the abstract, and writes a parent netlist with the instances
``u_blc_primary`` and ``u_blc_cover`` and one port for each signal pin of each copy (``primary_<pin>`` and
``cover_<pin>``), 254 ports in all. VDD and VSS are left unconnected and are not routed. Both copies are placed
in R0, side by side, and fixed.

The instance origins and the die edges lie on a grid of 8.64 um, the least common multiple of the track pitches
of M2 to M9 (36, 48, 64 and 80 nm) and of the row height (270 nm). The parent's tracks start from the die origin
with the kit's offsets, so they pass through the block's pins, which sit on M4 and M5 tracks at 12 + 48k nm from
the block's origin. Each channel was asked to be at least 20 um wide and was rounded up to the grid.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 475.20 x 181.44
   * - ``u_blc_primary`` origin
     - (25.92, 25.92)
   * - ``u_blc_cover`` origin
     - (250.56, 25.92)
   * - west and south channels
     - 25.92
   * - channel between the copies, east channel
     - 21.60
   * - north channel
     - 28.62

Each port is placed by the pin placer on the die edge on the side of its pin, with one side constraint for
each side: 68 ports on M4 on the west edge, 68 on M4 on the east edge and 118 on M5 on the north edge. The side
of a pin is the side of the outline nearest to its shape. The router uses M2 to M7, with the detailed-route
options of ``flow/route.tcl``. M8 and M9 are left to the parent's supply straps. Pin access, global routing,
detailed routing and the separate DRC check run in that order.

Checks
------

The run fails when any count in the table is not zero. A net is open when its wire, its pin and its port do
not form one piece, joining segments and via shapes that touch on the same layer.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - signal pins of the abstract away from the outline edge
     - 0 of 127
   * - ports off the side of their pin
     - 0 of 254
   * - block pins without an access point
     - 0 of 254
   * - ports without an access point
     - 0 of 254
   * - nets without a wire
     - 0 of 254
   * - open nets
     - 0 of 254
   * - violations after detailed routing
     - 0
   * - violations in the DRC check
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - access points
     - 381, three for each of the 127 pins, one pattern for both copies
   * - global route
     - 28,590 um, 1,136 vias
   * - detailed route
     - 28,155 um, 984 vias
   * - wire by layer (um)
     - M2 2,076, M3 1,232, M4 8,096, M5 7,572, M6 8,340, M7 837
   * - violations of the first detailed iteration
     - 5 (one cut spacing on V4, one spacing and one short on M5, two shorts on M6), none from the second
   * - longest net
     - ``cover_s_axis_tready``, 361.9 um
   * - run time
     - 0.7 s from reading the LEF to the routed DEF, 1.8 s for ``make parent-route`` with the case below

The north pins run straight up to the north edge. The 68 nets that must pass the other copy, the east pins of
``u_blc_primary`` and the west pins of ``u_blc_cover``, all run down the channel between the copies and along
the south channel, within 2.8 um of the blocks' south edge, to the die edge of their side.

The summary in the log::

    parent_route: die 475.20 x 181.44 um, u_blc_primary at (25.92, 25.92), u_blc_cover at (250.56, 25.92), abstract build/views/shale_blc.lef
    parent_route: ports: west 68, east 68, north 118, south 0
    parent_route: signal pins of the abstract away from its edge: 0
    parent_route: nets: 254, unrouted 0, open 0
    parent_route: pins without an access point: 0 of 254 block pins and 254 ports
    parent_route: ports off their side: 0
    parent_route: violations: 0 after detailed routing, 0 in the DRC check
    parent_route: wire length: 28159.1 um, longest net 361.9 um (cover_s_axis_tready)
    parent_route: run time: 0.7 s from reading the LEF to the routed DEF
    parent_route: passed

The wire length of the summary is the sum over the routed wires in the database, 4 um more than the router's
own figure.

A pin under the obstruction
---------------------------

``make parent-route`` first runs ``parent-route-case``, the same script on a copy of the abstract in which the
pin of ``s_axis_tvalid`` is moved 2 um east into the block, under the M4 obstruction. The router found no access
point for that pin on either copy (378 access points instead of 381) and stopped at pin access, and the run
failed as it must::

    parent_route: pin away from the edge: s_axis_tvalid, 2.000 um from the west edge
    parent_route: router stopped with DRT-0073, the log names the pins; nets and violations not checked
    parent_route: 2 failed

The open-net and violation counts were each seen to fail once by hand, on the routed parent: with
``u_blc_cover`` moved 1 um north after routing, 72 nets were open, and with an obstruction on M4 and M5 over
the west channel, the DRC check found 279 shorts.

Router notes
------------

The router ignores the layer limits given to the pin-access step, and the route keeps to M2 to M7 through
``set_routing_layers``. After the route, the router's own stricter reading noted seven cuts at tight line ends,
which it does not count as violations. The four supply pins of the two copies are on no net, as intended. The
router's lines of both runs are kept in ``tools/parent_route_log.txt``.

Not checked
-----------

* The seven cuts at tight line ends were not looked into.
* The parent has no supply straps, so the continuation of the block's M9 straps across its north and south
  edges (see *Shale-BLC integration*, Supply) was not routed or checked.
* The parent's wires were not extracted or timed. The longest net, 361.9 um on an output of ``u_blc_cover``,
  takes part of that port's budget.
* The abstract carries no antenna data, so no antenna check was run.
* One arrangement only: both copies in R0, side by side, with 20 um channels, ports on three edges and no
  neighbours. A flipped copy or narrower channels were not tried.
* The routed parent was not written to GDS or run through the sign-off DRC deck.
