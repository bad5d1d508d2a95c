Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (1.08 V, 125 C) in ``func``, with ideal
clocks before the clock tree. Overflow and DRC count are given from global
routing on. Area is the standard-cell area after the
stage, memories excluded.

==============================  =========  ============  =========  =========  =========  ========  =====  ===========  ====================================
Run                             Level      Stage         WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)   Record
==============================  =========  ============  =========  =========  =========  ========  =====  ===========  ====================================
part-place-1                    hpic_part  placement     +1.484     0          -0.440     not run   n/r    580,087      `Partition placement <part-place.rst>`_
part-place-2                    hpic_part  placement     +1.580     0          -0.406     not run   n/r    579,588      `Partition placement <part-place.rst>`_
top-place-1                     hpic_top   placement     -9.453     -1,052     -0.397     not run   n/r    642,016      `Top placement <top-place.rst>`_
top-place-2                     hpic_top   placement     -1.441     -1.441     -0.368     not run   n/r    594,499      `Top placement <top-place.rst>`_
top-place-3                     hpic_top   placement     -0.258     -0.417     -0.309     not run   n/r    596,306      `Top placement <top-place.rst>`_
top-function-1                  hpic_top   bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
part-route-final                hpic_part  GDS           +1.416     0          +0.042     0         0      607,519      `Partition clock tree and routing <part-route.rst>`_
top-route-T6                    hpic_top   GDS           +0.111     0          +0.065     0         0      602,308      `Top clock tree and routing <top-route.rst>`_
top-route-channels              hpic_top   route         +0.258     0          +0.110     0         23     --           `Top clock tree and routing <top-route.rst>`_
part-signoff-1                  hpic_part  sign-off      +1.416     0          +0.042     0         0      607,519      `Sign-off runs <signoff-runs.rst>`_
top-signoff-1                   hpic_top   sign-off      +0.111     0          +0.065     0         --     602,308      `Sign-off runs <signoff-runs.rst>`_
flat-1                          both       flat timing   +0.111     0          -0.005     --        --     --           `Sign-off runs <signoff-runs.rst>`_
top-route-T7                    hpic_top   GDS           +0.571     0          +0.091     0         0      596,546      `Top clock tree and routing <top-route.rst>`_
part-signoff-3                  hpic_part  sign-off      +1.416     0          +0.042     0         0      607,519      `Sign-off runs <signoff-runs.rst>`_
top-signoff-2                   hpic_top   sign-off      +0.572     0          +0.075     0         0      596,546      `Sign-off runs <signoff-runs.rst>`_
flat-2                          both       flat timing   +0.572     0          +0.042     --        --     --           `Sign-off runs <signoff-runs.rst>`_
top-drc-extra                   hpic_top   DRC           --         --         --         --        0      --           `Sign-off runs <signoff-runs.rst>`_
release-1                       both       make signoff  +0.572     0          +0.042     0         0      --           `Sign-off runs <signoff-runs.rst>`_
top-function-2                  hpic_top   bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
part-route-G2                   hpic_part  GDS           +1.076     0          +0.039     0         0      605,993      `Partition power grid without Metal4 straps <part-grid.rst>`_
part-ir-G2                      hpic_part  IR drop       --         --         --         --        --     --           `Partition power grid without Metal4 straps <part-grid.rst>`_
part-tree-D320                  hpic_part  GDS           +1.591     0          +0.070     0         0      --           `Partition clock tree <part-clock.rst>`_
flat-C2                         both       flat timing   +1.150     0          +0.142     --        --     --           `Partition clock tree <part-clock.rst>`_
budget-C2                       both       budget table  --         --         --         --        --     --           `Hyacinth-PIC integration <../doc/integration.rst>`_
top-function-3                  hpic_top   bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
bench-wrap-1                    hpic_top   bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
eco-top-F                       hpic_top   ECO           +0.023     0          +0.053     --        0      --           `ECO stage after routing <eco.rst>`_
part-signoff-F                  hpic_part  sign-off      +0.354     0          +0.047     0         0      604,210      `Sign-off runs <signoff-runs.rst>`_
top-signoff-F                   hpic_top   sign-off      +0.048     0          +0.050     0         --     604,920      `Sign-off runs <signoff-runs.rst>`_
eco-part-G                      hpic_part  ECO           +0.470     0          +0.049     --        --      --           `ECO stage after routing <eco.rst>`_
eco-top-G                       hpic_top   ECO           +0.201     0          +0.083     --        --      --           `ECO stage after routing <eco.rst>`_
part-signoff-G                  hpic_part  sign-off      +0.575     0          +0.040     0         0      597,979      `Sign-off runs <signoff-runs.rst>`_
top-drc-G                       hpic_top   DRC           --         --         --         --        n/r    --           `Sign-off runs <signoff-runs.rst>`_
top-signoff-G                   hpic_top   sign-off      +0.336     0          +0.081     0         0      603,270      `Sign-off runs <signoff-runs.rst>`_
flat-G                          both       flat timing   +0.336     0          +0.040     --        --     --           `Sign-off runs <signoff-runs.rst>`_
budget-G                        both       budget table  --         --         --         --        --     --           `Hyacinth-PIC integration <../doc/integration.rst>`_
top-drc-extra-G                 hpic_top   DRC           --         --         --         --        0      --           `Sign-off runs <signoff-runs.rst>`_
release-1.0                     both       make signoff  +0.336     0          +0.040     0         0      --           `Sign-off runs <signoff-runs.rst>`_
part-tree-RR                    hpic_part  clock tree    +0.485     --         +0.032     --        --     --           `Partition clock tree <part-clock.rst>`_
part-tree-RRF                   hpic_part  clock tree    +0.555     --         +0.042     --        --     --           `Partition clock tree <part-clock.rst>`_
part-tree-LS                    hpic_part  clock tree    --         --         --         --        --     --           `Partition clock tree <part-clock.rst>`_
part-tree-CG                    hpic_part  clock tree    +0.470     --         +0.049     --        --     --           `Partition clock tree <part-clock.rst>`_
part-tree-FX                    hpic_part  clock tree    +0.854     --         +0.055     --        --     --           `Partition clock tree <part-clock.rst>`_
part-tree-FXA                   hpic_part  clock tree    +0.816     --         +0.052     --        --     --           `Partition clock tree <part-clock.rst>`_
part-signoff-H                  hpic_part  sign-off      +0.947     0          +0.050     0         0      596,125      `Sign-off runs <signoff-runs.rst>`_
top-signoff-H                   hpic_top   sign-off      +0.497     0          +0.058     0         0      606,677      `Sign-off runs <signoff-runs.rst>`_
flat-H                          both       flat timing   +0.497     0          +0.050     --        --     --           `Sign-off runs <signoff-runs.rst>`_
budget-H                        both       budget table  --         --         --         --        --     --           `Hyacinth-PIC integration <../doc/integration.rst>`_
top-drc-extra-H                 hpic_top   DRC           --         --         --         --        0      --           `Sign-off runs <signoff-runs.rst>`_
release-1.1                     both       make signoff  +0.497     0          +0.050     0         0      --           `Sign-off runs <signoff-runs.rst>`_
rst-paths-GH                    both       flat timing   --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
scan-func-H                     hpic_part  scan check    --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
budget-modes-H                  both       budget table  --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
part-sdc-budget                 hpic_part  sign-off      --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
top-sdc-budget                  hpic_top   sign-off      --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
top-reset-trial                 hpic_top   hold repair   --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
flat-H-typ                      both       flat timing   +0.497     0          +0.050     --        --     --           `Hyacinth-PIC integration <../doc/integration.rst>`_
clock-slew-H                    both       clock slew    --         --         --         --        --     --           `Clock slew <clock-slew.rst>`_
top-function-4                  hpic_top   bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
view-trace-1                    both       view check    --         --         --         --        --     --           `Hand-off views and the Liberty check <views.rst>`_
view-check-0                    both       view check    +0.497     --         +0.058     --        --     --           `Hand-off views and the Liberty check <views.rst>`_
liberty-2                       both       Liberty       --         --         --         --        --     --           `Hand-off views and the Liberty check <views.rst>`_
view-check-1                    both       view check    +0.497     --         +0.058     --        --     --           `Hand-off views and the Liberty check <views.rst>`_
view-check-bad-1                both       view check    --         --         --         --        --     --           `Hand-off views and the Liberty check <views.rst>`_
part-function-2                 hpic_part  bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
part-function-3                 hpic_part  bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
reset-proof-1                   hpic_part  proof         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
sdc-anchor-1                    hpic_top   SDC           --         --         --         --        --     --           `Hand-off views and the Liberty check <views.rst>`_
flat-H-anchor                   both       flat timing   +0.497     0          +0.050     --        --     --           `Hand-off views and the Liberty check <views.rst>`_
budget-H-anchor                 both       budget table  --         --         --         --        --     --           `Hand-off views and the Liberty check <views.rst>`_
view-check-2                    both       view check    +0.497     --         +0.058     --        --     --           `Hand-off views and the Liberty check <views.rst>`_
view-trace-2                    both       view check    --         --         --         --        --     --           `Hand-off views and the Liberty check <views.rst>`_
view-check-bad-2                both       view check    --         --         --         --        --     --           `Hand-off views and the Liberty check <views.rst>`_
part-tree-I                     hpic_part  clock tree    --         --         --         --        --     --           `Clock slew <clock-slew.rst>`_
top-tree-I                      hpic_top   clock tree    --         --         --         --        --     --           `Clock slew <clock-slew.rst>`_
part-signoff-I0                 hpic_part  sign-off      +0.881     0          +0.055     0         0      599,144      `Sign-off runs <signoff-runs.rst>`_
part-signoff-I                  hpic_part  sign-off      +0.881     0          +0.055     0         0      599,144      `Sign-off runs <signoff-runs.rst>`_
top-signoff-I                   hpic_top   sign-off      +0.141     0          +0.040     0         0      605,489      `Sign-off runs <signoff-runs.rst>`_
flat-I                          both       flat timing   +0.141     0          +0.040     --        --     --           `Sign-off runs <signoff-runs.rst>`_
clock-slew-I                    both       clock slew    --         --         --         --        --     --           `Clock slew <clock-slew.rst>`_
budget-I                        both       budget table  --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
view-check-I                    both       view check    +0.141     --         +0.040     --        --     --           `Sign-off runs <signoff-runs.rst>`_
liberty-I                       both       Liberty       --         --         --         --        --     --           `Sign-off runs <signoff-runs.rst>`_
antenna-strict-I                hpic_top   antennas      --         --         --         --        0      --           `Sign-off runs <signoff-runs.rst>`_
top-drc-extra-I                 hpic_top   DRC           --         --         --         --        0      --           `Sign-off runs <signoff-runs.rst>`_
release-1.2                     both       make signoff  +0.141     0          +0.040     0         0      --           `Sign-off runs <signoff-runs.rst>`_
part-function-4                 hpic_part  bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
part-function-5                 hpic_part  bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
part-signoff-J                  hpic_part  sign-off      +0.881     0          +0.055     0         0      599,144      `Sign-off runs <signoff-runs.rst>`_
top-signoff-J                   hpic_top   sign-off      +0.217     0          +0.075     0         0      605,928      `Sign-off runs <signoff-runs.rst>`_
part-signoff-J2                 hpic_part  sign-off      +0.881     0          +0.055     0         0      599,144      `Sign-off runs <signoff-runs.rst>`_
top-signoff-J2                  hpic_top   sign-off      +0.217     0          +0.075     0         0      605,928      `Sign-off runs <signoff-runs.rst>`_
flat-J                          both       flat timing   +0.217     0          +0.068     --        --     --           `Sign-off runs <signoff-runs.rst>`_
clock-slew-J                    both       clock slew    --         --         --         --        --     --           `Sign-off runs <signoff-runs.rst>`_
budget-J                        both       budget table  --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
view-check-J                    both       view check    +0.217     --         +0.075     --        --     --           `Hand-off views and the Liberty check <views.rst>`_
scan-func-J                     both       scan check    --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
liberty-J                       both       Liberty       --         --         --         --        --     --           `Sign-off runs <signoff-runs.rst>`_
antenna-strict-J                hpic_top   antennas      --         --         --         --        0      --           `Sign-off runs <signoff-runs.rst>`_
top-drc-extra-J                 hpic_top   DRC           --         --         --         --        0      --           `Sign-off runs <signoff-runs.rst>`_
release-1.2-J                   both       make signoff  +0.217     0          +0.075     0         0      --           `Sign-off runs <signoff-runs.rst>`_
eco-13                          hpic_top   ECO           +0.134     0          +0.076     --        0      --           `Release 1.3 ECO <eco-antenna.rst>`_
eco-signoff-1                   hpic_top   sign-off      +0.183     0          +0.077     0         --     608,613      `Release 1.3 ECO <eco-antenna.rst>`_
eco-decks-1                     hpic_top   DRC, LVS      --         --         --         --        0      --           `Release 1.3 ECO <eco-antenna.rst>`_
flat-eco-1                      both       flat timing   +0.183     0          +0.068     --        --     --           `Release 1.3 ECO <eco-antenna.rst>`_
clock-slew-eco-1                both       clock slew    --         --         --         --        --     --           `Release 1.3 ECO <eco-antenna.rst>`_
budget-eco-1                    both       budget table  --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
view-check-eco-1                both       view check    +0.183     --         +0.077     --        --     --           `Release 1.3 ECO <eco-antenna.rst>`_
liberty-eco-1                   both       Liberty       --         --         --         --        --     --           `Release 1.3 ECO <eco-antenna.rst>`_
antenna-strict-eco-1            hpic_top   antennas      --         --         --         --        0      --           `Release 1.3 ECO <eco-antenna.rst>`_
release-1.3                     both       make signoff  +0.183     0          +0.077     0         0      --           `Sign-off runs <signoff-runs.rst>`_
release-1.3-b                   both       make signoff  +0.183     0          +0.077     0         0      --           `Sign-off runs <signoff-runs.rst>`_
top-drc-extra-eco               hpic_top   DRC           --         --         --         --        0      --           `Release 1.3 ECO <eco-antenna.rst>`_
top-bench-1                     hpic_top   bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
part-bench-1                    hpic_part  bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
top-bench-2                     hpic_top   bench         --         --         --         --        --     --           `Testbench and mutants <function.rst>`_
spare-0                         hpic_part  GDS           +0.901     0          +0.092     --        --     599,144      `Spare cells and revision ties <spare-cells.rst>`_
spare-0                         hpic_top   GDS           +0.567     0          +0.092     --        --     604,682      `Spare cells and revision ties <spare-cells.rst>`_
part-signoff-spare-0            hpic_part  sign-off      +0.881     0          +0.055     --        --     --           `Spare cells and revision ties <spare-cells.rst>`_
top-signoff-spare-0             hpic_top   sign-off      +0.507     0          +0.073     --        --     --           `Spare cells and revision ties <spare-cells.rst>`_
spare-place-1                   hpic_part  placement     +0.588     0          -0.392     not run   n/r    597,141      `Spare cells and revision ties <spare-cells.rst>`_
spare-place-2                   hpic_top   placement     --         --         --         not run   n/r    --           `Spare cells and revision ties <spare-cells.rst>`_
spare-1                         hpic_part  GDS           +1.002     0          +0.086     --        --     610,112      `Spare cells and revision ties <spare-cells.rst>`_
spare-1                         hpic_top   GDS           +0.217     0          +0.094     --        --     629,194      `Spare cells and revision ties <spare-cells.rst>`_
part-signoff-spare-a            hpic_part  sign-off      +0.951     0          +0.070     --        --     610,112      `Spare cells and revision ties <spare-cells.rst>`_
top-signoff-spare-a             hpic_top   sign-off      +0.084     0          +0.084     --        --     629,194      `Spare cells and revision ties <spare-cells.rst>`_
part-signoff-spare-b            hpic_part  sign-off      --         --         --         --        --     --           `Spare cells and revision ties <spare-cells.rst>`_
top-signoff-spare-b             hpic_top   sign-off      --         --         --         --        --     --           `Spare cells and revision ties <spare-cells.rst>`_
budget-trial-0                  hpic_top   sign-off      +0.616     0          +0.074     --        --     604,041      `Scan and reset budgets <budgets.rst>`_
budget-trial-1                  hpic_top   GDS           +0.175     0          --         --        --     608,630      `Scan and reset budgets <budgets.rst>`_
budget-trial-2                  hpic_top   sign-off      +0.111     0          +0.044     --        --     603,794      `Scan and reset budgets <budgets.rst>`_
budget-trial-3                  hpic_top   sign-off      +0.604     0          +0.077     --        --     605,001      `Scan and reset budgets <budgets.rst>`_
budget-trial-4                  hpic_top   sign-off      +0.507     0          +0.074     --        --     604,682      `Scan and reset budgets <budgets.rst>`_
budget-trial-5                  hpic_top   sign-off      +0.194     0          +0.093     --        --     604,306      `Scan and reset budgets <budgets.rst>`_
budget-trial-6                  hpic_top   sign-off      +0.134     0          +0.082     --        --     604,417      `Scan and reset budgets <budgets.rst>`_
budget-trial-eco                hpic_top   setup repair  --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
part-budget                     hpic_part  sign-off      +0.951     0          +0.070     --        --     --           `Scan and reset budgets <budgets.rst>`_
top-budget-0                    hpic_top   sign-off      +0.084     0          +0.084     --        --     629,194      `Scan and reset budgets <budgets.rst>`_
flat-budget-0                   both       flat timing   +0.084     0          +0.070     --        --     --           `Scan and reset budgets <budgets.rst>`_
budget-share-0                  both       budget table  --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
top-budget-1                    hpic_top   sign-off      +0.321     0          +0.077     --        --     629,698      `Scan and reset budgets <budgets.rst>`_
flat-budget-1                   both       flat timing   +0.321     0          +0.070     --        --     --           `Scan and reset budgets <budgets.rst>`_
budget-share-1                  both       budget table  --         --         --         --        --     --           `Scan and reset budgets <budgets.rst>`_
metal-rehearsal-1               hpic_top   metal change  +0.286     0          +0.078     --        0      629,698      `Metal revision rehearsal <metal-rehearsal.rst>`_
metal_rehearsal_0               hpic_top   sign-off      --         --         --         --        --     --           `Metal revision rehearsal <metal-rehearsal.rst>`_
metal_rehearsal_1               hpic_top   sign-off      +0.321     0          +0.077     --        n/r    629,698      `Metal revision rehearsal <metal-rehearsal.rst>`_
metal_rehearsal_2               hpic_top   sign-off      +0.321     0          +0.077     --        n/r    629,698      `Metal revision rehearsal <metal-rehearsal.rst>`_
metal_rehearsal_base            hpic_top   sign-off      +0.321     0          +0.077     --        n/r    --           `Metal revision rehearsal <metal-rehearsal.rst>`_
metal-bench-1                   hpic_top   bench         --         --         --         --        --     --           `Metal revision rehearsal <metal-rehearsal.rst>`_
metal-gds-1                     hpic_top   GDS compare   --         --         --         --        --     --           `Metal revision rehearsal <metal-rehearsal.rst>`_
part-signoff-14a                hpic_part  sign-off      +0.951     0          +0.070     --        0      610,112      `Release 1.4 respin <respin-1.4.rst>`_
top-signoff-14a                 hpic_top   sign-off      +0.219     0          +0.089     --        n/r    627,060      `Release 1.4 respin <respin-1.4.rst>`_
part-signoff-14b                hpic_part  sign-off      +0.951     0          +0.070     --        0      610,112      `Release 1.4 respin <respin-1.4.rst>`_
top-signoff-14b                 hpic_top   sign-off      +0.321     0          +0.077     --        n/r    629,698      `Release 1.4 respin <respin-1.4.rst>`_
flat-14b                        both       flat timing   +0.321     0          +0.070     --        --     --           `Release 1.4 respin <respin-1.4.rst>`_
liberty-14b                     both       Liberty       --         --         --         --        --     --           `Release 1.4 respin <respin-1.4.rst>`_
top-slew-0.5                    hpic_top   global route  --         --         --         GRT-0116  --     --           `Release 1.4 respin <respin-1.4.rst>`_
top-signoff-14c                 hpic_top   sign-off      +0.121     0          +0.064     --        n/r    667,033      `Release 1.4 respin <respin-1.4.rst>`_
liberty-14c                     hpic_top   Liberty       --         --         --         --        --     --           `Release 1.4 respin <respin-1.4.rst>`_
flat-14c                        both       flat timing   +0.121     0          +0.064     --        --     --           `Release 1.4 respin <respin-1.4.rst>`_
clock-slew-14c                  both       clock slew    --         --         --         --        --     --           `Release 1.4 respin <respin-1.4.rst>`_
budget-share-14c                both       budget table  --         --         --         --        --     --           `Release 1.4 respin <respin-1.4.rst>`_
metal_rehearsal_final           hpic_top   sign-off      +0.121     0          +0.064     --        n/r    667,033      `Metal revision rehearsal <metal-rehearsal.rst>`_
top-drc-extra-14                hpic_top   DRC, extra    --         --         --         --        0      --           `Release 1.4 respin <respin-1.4.rst>`_
release-1.4                     both       release       +0.121     0          +0.064     0         0      667,033      `Sign-off runs, Release 1.4 <signoff-runs.rst>`_
part-signoff-15                 hpic_part  sign-off      +0.951     0          +0.070     0         0      610,112      `Release 1.5 <release-1.5.rst>`_
top-signoff-15a                 hpic_top   sign-off      --         --         --         --        n/r    --           `Release 1.5 <release-1.5.rst>`_
top-signoff-15b                 hpic_top   sign-off      +0.108     0          +0.087     0         0      665,682      `Release 1.5 <release-1.5.rst>`_
part-signoff-15b                hpic_part  sign-off      +0.951     0          +0.070     0         0      610,112      `Release 1.5 <release-1.5.rst>`_
top-signoff-15c                 hpic_top   sign-off      +0.108     0          +0.075     0         n/r    --           `Release 1.5 <release-1.5.rst>`_
top-function-15                 hpic_top   bench         --         --         --         --        --     --           `Release 1.5 <release-1.5.rst>`_
top-lvs-15d                     hpic_top   LVS           --         --         --         --        --     --           `Release 1.5 <release-1.5.rst>`_
top-bench-15e                   hpic_top   bench         --         --         --         --        --     --           `Release 1.5 <release-1.5.rst>`_
release-1.5                     both       release       +0.108     0          +0.075     0         0      665,692      `Sign-off runs, Release 1.5 <signoff-runs.rst>`_
budget-share-15                 both       budget table  --         --         --         --        --     --           `Release 1.5 <release-1.5.rst>`_
top-drc-extra-15                hpic_top   DRC, extra    --         --         --         --        0      --           `Release 1.5 <release-1.5.rst>`_
==============================  =========  ============  =========  =========  =========  ========  =====  ===========  ====================================

Hold is not repaired before the clock tree, so the negative hold figures above
are expected at this stage.
