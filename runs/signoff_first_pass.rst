First whole sign-off run
========================

The whole sign-off run was made on the routed and filled revision A of commit 3bdde47, with
the testbench working copy of that time. That copy had a half-written check that
dereferenced a null handle, so every bench run failed at its start, and bench, coverage,
mutants, gatesim, power, ir and goals carry no information from this run. The layout and
timing checks do. Separate runs on committed trees gave the bench, coverage and mutant
figures below.

Verdict and failing items::

  SIGNOFF FAIL gorgonea_sgl (not signed off): 16 passed; failed: bench, coverage, mutants,
  gatesim, power, ir, drc, lvs, slack, electrical, goals, record; open: sdc
  fail gds/cells: 251 cells differ between the GDS and the database: ICGx5_ASAP7_75t_L is not
  drawn as in its library, ...
  fail rule/M4.S.2: 278 of 'Min. horizontal spacing between M4 : 40nm'
  fail rule/M4.W.5: 40 of 'Min. horizontal width of M4 : 44nm'
  fail slew/func/SS: 16 pins over; worst ...u_landing_fifo.g_entry[1].u_icg.u_cell/SE 0.3561 ns
  fail port_buffers: 101 ports meet logic with no buffer or pad between
  fail hold/shift/SS: -0.029637 ns, rst_n to u_core_reset.stage[0]$_DFF_P_/D
  figures: synth_cells=67159 die_area_um2=32246 cell_area_um2=15099 setup_slack_ns=0.010793
  hold_slack_ns=-0.029637

Passed: lock, design, placement, size, structure, grid, crossings, equiv, rtl, parasitics,
corners, macros, routing, exceptions, clocks, constrained. The sdc check is open only on the
scan ports' func budgets, which the locked limits do not give.

Causes
------

The GDS merge set KLayout's macro resolution so that every standard cell was drawn from its
LEF abstract, so the cells differ from their libraries and LVS traced nothing. The merge now
takes the kit's cell GDS and leaves only the SRAM stand-ins as black boxes; that script is
not yet judged by a sign-off run. The M4 markers sit at macro pin columns and have not been
read against correct cell views.

The flow never buffered the ports. Buffering every port in detailed placement added 1,705
buffers, mostly along the south edge, and detailed routing then stopped with 309
violations, so that change was taken back. ``scan_en`` is held by case analysis in the func
constraints, so design repair leaves its net unbuffered and its slew exceeds the library
limit at the scan flops' SE pins. In shift mode the reset pins are clocked data into the
synchronizers' first stage, and hold is repaired only under the func constraints.

Separate runs
-------------

========================= ============================== ===============================
check                     result                         run
========================= ============================== ===============================
bench                     11 of 11 runs pass             lock,design,bench at 47e435e and
                                                         later commits
coverage                  3 of 3 items pass              coverage at bb290da
mutants                   24 of 30 caught (26 needed);   mutants at 1593420
                          control draw passes
========================= ============================== ===============================
