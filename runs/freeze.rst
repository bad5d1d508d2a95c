RTL freeze
==========

The RTL is frozen as it stands at commit ``f0a50ec``, the last commit that
changed ``rtl/``. From here on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit and added to the table
below. Constraints, flow and layout may still change without one.

The full pass from placement to the sign-off of both levels called for these
RTL changes, each made in a commit of its own:

==========  ======================================================  ==============================================
Commit      Change                                                  Found by
==========  ======================================================  ==============================================
``c2a1649`` The path table reads busy from a core reset until the   the testbench's table runs after a core reset
            swap is visible; STATUS keeps it busy after a commit    (the host saw an idle table for two pclk
            until the swap event has arrived                        cycles and its next access ended in PSLVERR)
``c00aa41`` The path table's request address and data load only    the unmutated run of the APB reset test in the
            at the start of an access and carry no reset            mutant check (a table word read back as zero)
``bc6b309`` Lane and queue entries are read only where defined      the equivalence proof of the placed partition,
            (three-entry arrays had two-bit selects); the credit    which was undecided on the undefined entries
            grant count starts from zero
``f0a50ec`` The assertion on the credit counters is dropped         the sign-off command's gate-level runs from an
                                                                    all-ones start, in which it fired before the
                                                                    reset had acted
==========  ======================================================  ==============================================

No run since has called for an RTL change: the whole sign-off runs of both
levels recorded in `Sign-off runs <signoff-runs.rst>`_ use this RTL, as does
flat timing.
