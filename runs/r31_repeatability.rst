r31: why the same scripts gave two partitions, and the fix
==========================================================

r24 and r30 mirrored 25,170 cells in the clock tree stage and inserted 167
hold buffers in the ECO; r28, and a clean ``make signoff`` of ``8d4089a``
on another machine, mirrored 25,171 and inserted 135. Everything after the
tree followed from that one cell.

Reproducing it
--------------

Two builds of ``8d4089a`` in empty folders on this machine, started
together, each as ``make -j2 global-route-partition synth-top`` (the
partition's stages at 4 threads with the top's synthesis beside them, as in
``make signoff``). Build A ran under ``taskset -c 0-7``, build B on all 15
cores. ``make digests-partition`` (``flow/digest.mk``) hashed the netlist
and each stage's database through its DEF:

.. code-block:: text

   stage         A             B             r30
   synth         cface1cd0a01  cface1cd0a01  cface1cd0a01
   floorplan     eac21000864e  eac21000864e  eac21000864e
   pdn           ab9fef2996b1  ab9fef2996b1  ab9fef2996b1
   global_place  d98c8635401e  d98c8635401e  d98c8635401e
   place         f24cb49ef37b  f24cb49ef37b  f24cb49ef37b
   cts           7d490e38b379  5634e7182c64  7d490e38b379
   global_route  39cb31a559a2  (differs)     39cb31a559a2

The two cts logs differ in two lines only:

.. code-block:: text

   A  [INFO DPL-0020] Mirrored 25170 instances     HPWL after 332246.3 u
   B  [INFO DPL-0020] Mirrored 25171 instances     HPWL after 332247.1 u

Finding the step
----------------

``flow/cts.tcl`` was run three more times on B's placement, in three
sessions side by side (one under ``taskset -c 0-3``), with a DEF hash after
each step. All three agree after the tree, the memory clock hook-up,
``repair_design``, setup repair, the three hold passes and
``detailed_placement``; after ``optimize_mirroring`` they mirrored 25,170,
25,171 and 25,170 cells. Two global routing stages run again on A's
``cts.odb`` hashed equal to A's own and to r30's.

Cause
-----

OpenROAD's mirroring optimization collects the nets in an
``std::unordered_map`` keyed on their ``dbNet`` pointers, sorts them by
half-perimeter with an unstable sort, and mirrors candidates greedily in
that order (``src/dpl/src/OptMirror.cpp`` and ``OptMirror.h`` of the
OpenROAD sources, read, not run). Nets of equal half-perimeter keep the
hash order, which follows their addresses, so the result changes with
address-space randomization from one session to the next, whatever the
thread count or the load.

Fix
---

``optimize_mirroring`` is taken out of ``flow/place.tcl`` and
``flow/cts.tcl`` (commit ``08fb7e9``); detailed placement alone hashed
the same in every run. It recovered about 2% of wire length (HPWL
338,865 to 332,246 um in the tree stage). The stamps of the OpenROAD
stages now hold the stage's thread count, so a change of ``THREADS`` or
``ROUTE_THREADS`` reruns the stage.

Two builds after the fix
------------------------

r32 (``make signoff`` of ``d0aba0e`` in an empty folder) and a second
build of the same commit in another empty folder, started beside it as
``make signoff`` starts (``make -j2 global-route-partition synth-top``),
then routed and taken through the ECO while r32's top stages ran. Every
stage hashed the same (``make digests-partition``), and the ECOs changed
the same cells:

.. code-block:: text

   stage         both builds
   synth         0a8855b93fbb
   floorplan     8f28c9abe76f
   pdn           fc5521b1e0da
   global_place  01d7b63d4564
   place         5bf5d5ecb31c
   cts           b0300f8874a9
   global_route  b6dab4722d0d
   route         9018734fa10c
   eco           2696b4e40110
   eco: 83 cells new, moved or resized; 166 nets routed again (both)

The top's synthesis of both builds hashed the same too (``a312fc535b7c``).
