ECO route, first attempt: the nets around the new cells
=======================================================

Commits ``5dd9b45`` (working build) and ``5a3ba55`` (release checkout,
``make signoff-eco``). ``eco/route.tcl`` took the 281 changed nets of the
insertion, the nets of every cell within 1 um of a new cell (3,090) and every
net with routing within 1 um of one (482): 3,853 nets lost their wires, a
global route of the wireless nets gave them guides (no overflow, 77,698 um),
and the 68,638 other routed nets kept their wires and gave up their guides.

The router's own lines, working build, 6 threads::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 5565 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 193 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_config/g_phase\[12\].vcoef\[19\]$_DFF_P_/SI does not have access point

Each of the first two iterations took about 14 minutes with 6 threads (7
with 12), since the router works over the whole block however small the
change, and it held about 31 GB with 6 threads as with 12. An earlier start
with 12 threads beside a sign-off run ran the machine out of memory and was
killed by the kernel.

Diagnosis: the pin that stopped the router belongs to a flop at
(116.3, 173.6) um that is no new cell's neighbour, and its scan net is not a
changed net. In its third iteration the router rips up every net in the
regions around the remaining markers, kept nets too, and a kept net's pin
found no access point among the wires around it.

What followed: the second attempt (run record "ECO route, second attempt").
The release checkout ran the same script with 12 threads and stopped at the
same pin after the same 5,565 and 193 violations, so the route is repeatable.
