=======================================
Protocol models and their broken copies
=======================================

We ran ``make model`` and then ``make model-bad-input`` on commit e89e075, on the project machine
shared with other jobs. The models are those of ffa0dde (directory) and 64dbdc2 (slice pipeline), at
their committed constants. The three model runs use two threads and the broken copies one, so that the
first error a copy meets is the same in every run.

Model runs
----------

All three runs pass, with the same state counts as before this run.

.. code-block:: text

   model directory: pass, 1605037 states, 105 s
   model directory_liveness: pass, 15792 states, 2 s
   model slice_pipeline: pass, 237817 states, 60 s

The make took 5 min 4 s in all, since gcc needs most of a minute for each verifier.

Broken copies
-------------

``make model-bad-input`` copies a model into ``build/model/bad_input/``, applies one patch from
``tests/cases/`` that takes out a fix of the design review, and runs the same verifier on the copy. A
copy passes only when the verifier exits with status 1 on the error named for it in ``model/model.mk``.
A time-out, a crash, a pass, another error or a patch that does not apply fails. The three copies run at
the committed constants, since each stops within 10 s. The target took 2 min 51 s, almost all of it in
gcc.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 10 14

   * - copy
     - fix taken out
     - verifier's error
     - states
     - last step
   * - ``directory_candidate``
     - R2: the candidate flow is no longer marked in use when the lookup leaves
     - candidate flow not held while its lookup is outstanding
     - 7
     - slice takes answer
   * - ``directory_stale``
     - R8: the slice compares neither the verdict's tag nor its epoch, and a verdict is stale only
       when its flow is not open
     - verdict covers a packet that arrived after it
     - 38,065
     - slice takes dispatched verdict
   * - ``slice_pipeline_bypass``
     - R3: the read stage always takes the flow word from the macro, without the same-flow bypass
       from the word stage
     - walk ends before the cut of its chain
     - 62,186
     - clock

.. code-block:: text

   model-bad-input directory_candidate: fails as it must, "candidate flow not held while its lookup is outstanding", 7 states, 0 s
     last step: Rule "slice takes answer", s: Slice_1, t: Tag_1, i: 0 fired.
   model-bad-input directory_stale: fails as it must, "verdict covers a packet that arrived after it", 38065 states, 4 s
     last step: Rule "slice takes dispatched verdict", s: Slice_1, t: Tag_1, i: 0 fired.
   model-bad-input slice_pipeline_bypass: fails as it must, "walk ends before the cut of its chain", 62186 states, 9 s
     last step: Rule "clock", beat: false, last: false, packet_flow: Flow_0, answer: false, verdict: false, verdict_flow: Flow_0, verdict_action: FORWARD, space: true fired.

The traces show these cases:

- ``directory_candidate`` stops at the first answer, because the slice finds its candidate flow free
  while the lookup is outstanding. The search never reaches R2's case of two new answers on one flow,
  since this assertion is met first.
- ``directory_stale`` follows R8. Packet P of tag 1 on slice 1 is armed by a forward, and a second
  forward for tag 1 is dispatched. P joins, goes to the stream walker and closes the context. Tag 1
  reopens on slice 0, and tag 0 opens on slice 1 on the freed flow. The second forward then reaches
  slice 1, finds the flow open and covers tag 0's packet.
- ``slice_pipeline_bypass`` follows R3. P1 (cell 0) and P2 (cell 1) of flow 0 arrive, and P2's join is
  in the word stage while a forward for flow 0 is in the read stage. The decision reads the word
  without P2, so the walker's job ends at cell 0 while the chain it took holds both cells, and P2
  would be left in no chain and no walk.

Not covered
-----------

- R4 has no broken copy. With the guard that keeps a packet's first ruling taken out, so that a later
  verdict re-arms it, the pipeline model still passes with 237,817 states in 59 s. The model keeps no
  record of which verdict ruled a packet, so it cannot tell the two apart.
- R7 has no broken copy. The directory model applies each close in the step that decides it, and
  holding a close would need a state that the model does not have.
- With only the epoch compare taken out of the directory model, and the tag compare kept, the search
  passes with 1,605,037 states in 106 s. A verdict still on its way reaches the slice ahead of any
  answer that reopens its flow for the same tag, and one already in the FIFO has its coverage fixed at
  arrival. At this size the tag compare is enough, and no model run shows the epoch compare to be
  needed.
- The re-armed pipeline copy and the epoch-only directory copy were run by hand on two threads, from
  copies outside the repository, and are not part of ``make model-bad-input``.
- The limits of the models themselves (one verdict in flight, three live packets, no egress
  back-pressure in the pipeline) are unchanged and are listed with the models.
