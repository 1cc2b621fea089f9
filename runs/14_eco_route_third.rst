ECO route, third attempt: routing the nets of each marker again
===============================================================

Commit ``6ee007d``, release checkout, ``make signoff-eco``, router with 12
threads, about 70 minutes from 07:30 until it was stopped. A route that ends
with violations gets up to two more passes: the nets named in each marker,
and the nets of every cell within 1 um of it, lose their wires and get
guides from a global route, every other net keeps its wire and gives up its
guides, and the router routes the freed nets again.

The route's own lines::

    ECO: pass 1: 411 router violations
    ECO: pass 2: 5261 nets around the markers unrouted
        Completing 100% with 1650 violations.        (first iteration of pass 2)
    [INFO DRT-0199]   Number of violations = 411.    (iterations up to 20)
    ECO: pass 2: 411 router violations
    ECO: pass 3: 5261 nets around the markers unrouted

Pass 2 freed 5,261 nets and ended at 411 markers again, after its later
iterations changed nothing. Pass 3 freed the same number of nets, so it
would route the same nets as pass 2; the router gave the same result from
the same input in both checkouts (the first attempt), so pass 3 was stopped
rather than left to repeat pass 2. Whether pass 2's markers lie in exactly
the places of pass 1's was not compared, since the report is written over.

Diagnosis: freeing the nets around the markers does not change what the
router does there. Why it settles on these markers, and why its later
iterations do nothing around them, was not found.

Outcome: the ECO has no routed database, so its final stage, the ECO
configuration's whole sign-off run and the own checks on the ECO database
did not run, and release 1.2 is not signed off. The miss stands in
``signoff/pending``. Not tried, and the next steps: giving the kept nets
around the change their guides again from their own wiring, so that the
router can move them; or routing the ECO's nets in a scratch session where
the kept wiring is special wiring, as a metal-only ECO does.
