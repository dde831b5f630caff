top-signoff-04: stopped for the mutants
=======================================

The first whole sign-off of top-route-04 (commit 1809c1e) passed every check
that it finished, from lock to gate simulation, with the drop fed from the
final floorplan's bumps::

    PASS  slack        42 of 42 items passed
    PASS  ir           3 of 3 items passed, 1822 s
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed, 2018 s

It was stopped before DRC and the mutants, because CI on the same bench had
caught only 25 of the top's 30 drawn mutants (83%, at least 85%). Of the five
survivors in the all-mutants draw, 26, 28 and 30 were traced in the mutated
netlist and judged 3 and 6 from the RTL alone:

=========== ======================================================== ==========================
Survivor    Fault                                                    Reached by the bench
=========== ======================================================== ==========================
26          a claim on record 11 of stop 0, rail 1, judged win at    no, no run holds more than
            the launch                                               9 of the 12 records
28          record 2's close age written into record 0 at stop 0,    yes, with a claim on a
            rail 1                                                   closed record (added)
30          launch item 3 of stop 3, rail 1, always answered         no, no run queues 4 launches
3           a queue's reset value inverted, never read while empty   no, not observable
6           a correctable-error count without a valid slot           no, an idle slot carries
                                                                     consistent check bits
=========== ======================================================== ==========================

The conflict run gained a case for survivor 28 (commit 56a73ac): stop 0 takes
three requests into its first three records, and answers a snoop that passed
after the first one's outcome was back, two cycles before the third's record
closes, with a claim on the first. A copy of the RTL with that fault fails
the case, and the RTL passes. The whole run was then started again
(top-signoff-05).
