ECO stage
=========

The routed timing repair used to run at the end of the route stage. It is
now a stage of its own, ``8_2_eco`` (``flow/eco.tcl``), between routing
(``8_1_route``) and finish, so that a change list from ``eco/`` can go
through the same stage on a copy of the routed database.

Split alone
-----------

At commit ecd0665 the flow was rebuilt from the floorplan with the split
stages and nothing else changed. The ECO stage found nothing to repair, as
the route stage had before, and the finished layout was the signed-off one::

    eco: before at ss: setup 61.0 ps (tns 0.0), hold 10.9 ps (tns 0.0)
    eco: before at ff: setup 232.0 ps (tns 0.0), hold 7.8 ps (tns 0.0)
    eco: 0 cells added, 0 removed, 0 resized, 0 nets rerouted

The finished DEF and netlist had the same SHA-256 as those of the sign-off
run at commit d2a5590 (DEF c0741370, netlist 77217a59), so that run stood
for the split flow.

Input port margin
-----------------

At commit 3e47903 the stage raises the hold uncertainty of the 87 registers
that capture the APB and scan inputs to 25 ps for its own repair (see
`closure_timing <closure_timing.rst>`_). Its report, in the flow's timing,
gave::

    before at ss: setup 61.0 ps (tns 0.0), hold 10.9 ps (tns 0.0)
    before at ff: setup 232.0 ps (tns 0.0), hold 7.8 ps (tns 0.0)
    before, port margin at ff: setup 232.0 ps (tns 0.0), hold -6.6 ps (tns -203.3)
    after, port margin at ff: setup 232.0 ps (tns 0.0), hold 8.4 ps (tns 0.0)
    after at ss: setup 61.0 ps (tns 0.0), hold 26.2 ps (tns 0.0)
    after at ff: setup 232.0 ps (tns 0.0), hold 10.0 ps (tns 0.0)
    357 cells added, 0 removed, 13 resized, 675 nets rerouted

The cells added are 311 BUFx2 and 46 BUFx4 hold buffers, and the 13
resized cells are input and hold buffers taken from BUFx2 to BUFx4. The
finished layout moved, so the whole sign-off was run again on it: SIGNOFF
PASS, with setup +64.8 ps and hold +9.9 ps. The stage took 16 s with eight
threads.

A change list
-------------

``make eco-run ECO=NAME`` was tried with a change list that resized one
hold buffer and destroyed the wires of its two nets. The ECO stage and
finish ran on the copy in ``build/eco/NAME/`` in 26 s and passed their
checks, and the report gave ``0 cells added, 0 removed, 1 resized, 2 nets
rerouted``. The trial change list is not kept.
