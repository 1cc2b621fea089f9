ECO route, second attempt: freeing a pin without an access point
================================================================

Commit ``5a3ba55``, release checkout, ``make signoff-eco``, router with 12
threads. When the router stops on a pin without an access point, the nets of
every cell within 2 um of that pin's cell lose their wires, a global route
gives them guides, and the route starts again, three times at most (the
routed-database ECO of release 1.1's flow does the same with 1 um).

The router's own lines::

    ECO: the router stopped on u_config/g_phase\[12\].vcoef\[19\]$_DFF_P_/SI without an access point; 61 nets around it unrouted, route again
        Completing 100% with 5940 violations.
        Completing 100% with 443 violations.
    [ERROR DRT-1231] Pin u_accum_rf/entries\[608\]$_DFF_P_/SE does not have access point
    ECO: the router stopped on u_accum_rf/entries\[608\]$_DFF_P_/SE without an access point; 216 nets around it unrouted, route again
        Completing 100% with 7597 violations.
        Completing 100% with 680 violations.
    [INFO DRT-0199]   Number of violations = 411.   (iterations 4 to 20, each under a second)
    ECO: 411 router violations

The third start ran through, and the router ended at 411 violations after
753, 577, 424 and then seventeen iterations without a change: 163
Lef58EolKeepOut, 90 shorts, 80 rechecks, 29 cut spacing, 24 metal spacing
and 24 end-of-line markers, mostly on M2 and M3, in the accumulator register
file, the horizontal filter, the sequencer and the splat (for example a
short on M2 between ``u_accum_rf/_06153_`` and ``u_accum_rf/net7648`` at
(73.13, 135.14) um). Each of those iterations took under a second, so the
router found nothing that it could rip up around the markers.

Diagnosis, by reasoning from the report and not proved: the markers lie
where new wires meet kept wires that have no guides, which the router does
not move.

What followed: the third attempt (run record "ECO route, third attempt").
