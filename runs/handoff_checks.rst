Hand-off views, pin comparison and revision equivalence on revision A
=====================================================================

Revision B had no layout yet, so the three hand-off steps were tried on a final layout of
revision A alone, with 4 threads. Each check was also run on inputs made wrong on purpose, to
see it fail.

Pin comparison
--------------

``scripts/compare_pins.py`` was run with revision A's final DEF as A and each of these as B.
The broken copies were made from A's DEF by a throw-away script and are not kept.

=============================================== ====== =====================================
B                                               exit   verdict
=============================================== ====== =====================================
A's own DEF                                     0      pass
copy with ``xlt_req_valid`` 0.048 um north      1      FAIL, west 140 of 141 same
copy cut to 136.35 um, north pins moved down    0      pass
the same with ``scan_in[0]`` and ``[1]`` in     1      FAIL, north 127 of 129 same, order
each other's place                                     broken at position 65
copy cut to 136.35 um, north pins left behind   1      FAIL, 129 north pins on no edge
copy cut short inside its PINS section          1      FAIL, no complete PINS section
=============================================== ====== =====================================

The moved pin was reported as::

  west     exact                          141    141    140      1  FAIL
    xlt_req_valid (west): shape or location M4(0.000 48.336 0.084 48.360), A M4(0.000 48.288 0.084 48.312)
  FAIL: 1 differences

Each comparison took 2 to 3.5 s.

Hand-off views
--------------

``make views-A`` (with the flow's stages taken as done) wrote every view in 47 s, in six
sessions of 3 to 13 s. The abstract writer's LEF needed corrections in either of its modes,
which ``flow/abstract_lef.py`` now makes on the occupied-layers form:

================== ======================== ======================== ======================
item               writer, default          writer, occupied layers  hand-off LEF
================== ======================== ======================== ======================
M1 to M7           grown shapes, 70 to 94%  whole die                whole die
                   of the die
implant layers     obstructed               obstructed               left out
M8 straps          merged into one          whole die obstructed     54 straps, ports of
                   obstruction                                       ``VDD`` and ``VSS``
M9 straps          pins under a die-wide    pins under a die-wide    pins, no obstruction
                   obstruction              obstruction
================== ======================== ======================== ======================

The LEF and the three Liberty models were read back in OpenROAD without a warning. The models
differ by corner as they must: ``pl_valid`` has a clock-to-output of 389 ps at SS, 281 ps at
TT and 219 ps at FF (input transition 0, smallest load). The SPEF equals the flow's last
extraction (``eco_shift.spef``) in every value, and differs only in the numbering of internal
nodes on a few nets. The model writer warns that it leaves out exceptions with ``-to`` or
``-through``, which are the one-period bounds between the two clocks.

Revision equivalence
--------------------

The job in ``tools/eq_revision.yaml`` was run on copies of revision A's final netlist:

=============================================== ====== ===============================
candidate                                       exit   time
=============================================== ====== ===============================
A's own netlist                                 0      2.9 s
2,849 cells resized, 464 buffers inserted       0      2.4 s
one ``AND2x2`` changed to ``OR2x2``             1      3.5 s, 30 points differ
scan inputs of two flops swapped                1      3.6 s
=============================================== ====== ===============================

The changed gate was named in the diagnosis::

  diagnosis: suspect: _068330_ (OR2x2_ASAP7_75t_R) net _024580_, should be the golden's _024580_; a change here can mend all
  Verdict: NOT-EQUIVALENT (exit 1)

Not checked: revision B's views, its pin comparison and its equivalence proof, which wait for
its layout, and the views in a chip's own flow.
