Routing the top at 9.8 um channels
==================================

Runs n1 to n5 take ``l1_cache`` from the floorplan through the clock tree
and the flow's global route, with the partitions built from the same
checkout (placed abstracts of ``l1_bank`` and ``l1_resp``). Each run then
measures the channel cuts with ``flow/channels.tcl``. Only
``flow/l1_cache.tcl`` changed between runs. The channel width (9.8 um), the
layers and the router's capacity adjustment stayed as they are. All runs use
one synthesized netlist, and timing rests on the partitions' abstract views,
so every timing figure here is an estimate.

The clock stage ends with an error in every run, because port registers
are clocked up to 78.7 ps (n1) and 108.0 ps (n2) from their mean arrival,
against a bound of 47 ps. The database is written before that check, so
the runs went on from it with make's errors ignored for that one stage.

Response pins in reverse order
------------------------------

In n1 (the script before these runs) the cut through the hub at the middle
of ``u_resp`` carried 783 nets against 602 tracks, and 648 of them were
response outputs of ``u_resp``:

::

    hub_resp           M3      169.5     272       0     272     353    130%
    hub_resp           M5      169.5     204      10     194     260    134%
    hub_resp           M7      169.5     153      17     136     195    143%

    hub_resp by source
      u_resp other                           648  u_resp/resp0_data[124]

Both levels order the response pins the same way, but in opposite
directions. ``l1_resp`` places the first pins of the list on the west end of
its north edge and runs down its west edge, while the top placed the first
pins at the bottom of its span. Nearly every response wire therefore ran the
length of the hub to the other side of ``u_resp``.

Run n2 places each top response pin from the position of the ``u_resp``
pin that drives it. The pins on the west edge of ``u_resp`` get a top pin
at the same height and on the same layer. The pins on the west ends of its
north and south edges are stacked on the die edge just above and below
``u_resp``, with the pin nearest the corner placed first, so that those wires
turn into the hub without crossing. The responses now take 79 um of the west
edge instead of 72 um, and ``clk`` and ``rst_n`` sit directly below them,
40 um below the middle of the die. The request spans keep their length and
move out by 3 to 4 um. The response wires left the hub cut (648 to 6 nets),
its overflow fell from about 11,500 to 1,200 tracks, and M3, M5 and M7
gained the most. Run n2 was repeated from the floorplan on and gave the same
figures to the last digit.

The fill port and the fill bus in ec
------------------------------------

After n2 the largest share of the overflow lies in and around ec, near the
fill region beside ``u_resp`` (y = 140 to 220 um in ec and x = 240 to 280 um below
``u_resp``). The router reports that 2,282 nets must cross the edge of ec
(x = 279.9 to 290.4 um, y = 0 to 328.3 um), where it counts 1,646 tracks.

At the cut beside ``u_bank1`` the fill port wires (260 nets) run down ec to
the fill register and the fill bus to ``u_bank1`` (188 nets) runs back up
beside them. These two buses alone need 448 of the 601 raw tracks, or about
485 once the router derates M3 and M5. Three arrangements were tried to take
one of them out of ec, and each made the total worse.

Run n3 moved the fill region to the east 60 um of the channel above
``u_resp``, under the L2 pins, in the hope that the fill port would come down
on M7 over ``u_bank1``. The router still brought 218 port nets down ec, and
the channel above ``u_resp`` took the whole fill bus at its east end (521
nets at the cut under ``u_bank1``, 24,400 tracks of overflow there). Run n4 put the
fill pins at the west end of the L2 span, over ``u_bank1``. Their wires ran
east along the north channel to ec instead (554 nets at the east cut of the
north channel, 229 port nets still in ec). The clock stage of n4 stopped
before writing its database (no clock leaf drove a register from ``clk``),
so n4 was measured on a route of its placed database, without a tree.
Run n5 kept n2 and placed the L2 output registers in the north channel under
the L2 pins. The bus along the north channel only changed from the register
outputs to the multiplexer outputs of the store queues. The west and middle
cuts of the north channel fell by 12 and 15%, the east cut rose from 227 to
405 nets, and the overflow in ec and in the channels beside ``u_resp`` rose
by about 6,900 tracks. Setup at the clock stage improved from -50.9 to -29.2 ps.

Results
-------

The flow's own global route gives the totals and the layers. The regions
come from the congestion report of the channel route, by the place of each
crowded gcell. Gcells inside a partition near its edge are counted with the
channel beside them. The report holds fewer tracks than the router's total.

===============================  =======  =======  =======  =======  =======
Overflow (tracks)                n1       n2       n3       n4       n5
===============================  =======  =======  =======  =======  =======
M2                               16,437   14,758   21,605   17,482   19,481
M3                               14,007   9,220    8,077    10,350   10,850
M4                               16,138   14,636   21,661   14,639   18,578
M5                               10,961   6,561    5,014    7,250    7,415
M6                               16,655   14,430   21,516   13,929   18,368
M7                               3,312    1,355    54       1,213    876
total                            77,510   60,960   77,927   64,863   75,568
ec                               17,366   17,369   13,754   19,240   19,594
hub                              11,473   1,183    955      871      785
below ``u_resp``                 9,208    8,718    1,878    8,945    11,508
north channel                    6,584    7,034    5,095    13,187   8,941
above ``u_resp``                 3,742    3,646    24,371   3,293    5,566
vc                               732      759      1,081    687      944
over a partition, spilled        14,201   11,654   15,106   10,408   11,953
===============================  =======  =======  =======  =======  =======

The n4 figures, its total included, are from the channel route of its
placed database.

==============================  ======  ======  ======  ======  ======  ======
Nets at cut                     usable  n1      n2      n3      n4      n5
==============================  ======  ======  ======  ======  ======  ======
north, ``u_bank1`` west         589     423     427     424     430     375
north, ``u_bank1`` middle       589     399     404     383     387     343
north, ``u_bank1`` east         589     222     227     192     554     405
above ``u_resp``, bank 0        567     182     310     290     278     157
above ``u_resp``, bank 1        567     203     178     521     173     218
below ``u_resp``, bank 3        578     278     301     289     294     328
hub beside ``u_bank0``          602     302     257     262     216     264
hub beside ``u_resp``           602     783     255     181     216     254
hub beside ``u_bank2``          602     405     328     348     271     302
``vc`` beside ``u_bank0``       601     359     344     389     319     343
``ec`` beside ``u_bank1``       601     490     498     472     488     492
``ec`` beside ``u_resp``        587     422     417     479     416     466
``ec`` beside ``u_bank3``       601     344     350     273     316     333
==============================  ======  ======  ======  ======  ======  ======

=======================================  ========  ========  ========  ========
Timing (ps)                              n1        n2        n3        n5
=======================================  ========  ========  ========  ========
setup WNS at the slow corner, clock      -138.8    -50.9     -24.9     -29.2
setup TNS at the slow corner, clock      not kept  -88.4     -63.6     -427.6
hold WNS at the fast corner, clock       not kept  -37.8     -45.9     -5.4
setup WNS at the slow corner, routes     -300.3    -322.5    -555.0    -428.9
=======================================  ========  ========  ========  ========

The first three rows are read at the clock stage and the last on the
overflowing channel routes.

The worst clock-stage path of n1 ends at the enable of the L2 output clock
gate (``u_l2_request.u_out_gate.u_icg/ENA``, from ``l2req_ready``), and that
of n2 at the enable of the shootdown range gate
(``u_sd.u_range_gate.u_icg/ENA``, from ``sd_valid``). No ``l2req_data``
output is among the failing paths of n2. The figures on the overflowing
routes rest on detours and are not a judgement of the floorplan.

Run n2 is the floorplan script as it stands. It is still 60,960 tracks over,
so no run went on to repair, detailed routing or GDS.

Capacity of ec
--------------

Every wire between the L2 pins at the north-east end and the east edges of
``u_bank1`` and ``u_bank3`` must enter ec through its west edge or from the
north channel. The router counts 1,646 tracks across that edge in n2,
against 2,282 nets, so ec needs 39% more tracks than it has, whatever the
placement inside it.
The cut beside ``u_bank1`` carried 472 to 498 nets in every run, about its
derated capacity of 485, and its M7 was over its tracks in every run. The
fill port and the fill bus are about 260 wires each, and the two together
fit in no single 9.8 um channel of this outline. The north channel above ``u_bank1`` has about
440 derated tracks and already carries the store data and the L2 request
bus, 375 to 430 nets in every run. The channel above ``u_resp`` has about 425
and took 521 nets when the fill bus ran through it. Of the layouts tried,
none gets the fill port, the fill bus and the L2 request bus to the east
side within the tracks of 9.8 um channels on M1 to M7.

Not run or not checked
----------------------

The clock stage failed its port-skew check in every run, and in n4 it
stopped before writing its database. No detailed routing, DRC or sign-off
was run. The placement of each run was taken once. Run n5 changed only a
region in the north channel, yet the overflow below ``u_resp`` moved by 2,790
tracks, which shows how far a new placement alone moves these figures. Routes
of the fill port on M7 over ``u_bank1`` were never obtained, so whether they
would relieve ec is untested. The plan's Floorplan section still places
``clk`` and ``rst_n`` in the middle of the west edge.
