Two Murphi models check the chain protocol. ``make model`` generates each with rumur, compiles it
with ``-O2 -mcx16`` and runs it on two threads, and fails on any error, deadlock or a run over 300 s.

Directory model
---------------

``model/directory.m`` holds two slices and the directory at two tags, two flows a slice and three
cells a slice, one packet a cell. It carries lookups with candidates, the three answers, closes,
verdicts with tag and epoch, and timeouts from the scanner with their cancel. A message that a state
does not expect is an error. It checks ownership (a tag open on one slice at most, a flow held by one
open context, no cell lost or held twice), data (a packet is released only by a verdict of its own
context), order (packets of a flow leave in arrival order) and deadlock. Run at 21:54
(build/model_lead): no error, 1,582,498 states in 225 s.

It found two orders that the contract must guarantee, and both are now kept by the top's fixed
three-cycle path from a bank slot to the slice:

- answers of one tag reach the slice in the order the directory served the lookups (otherwise a hit
  can name a flow that is still only a candidate);
- an answer never overtakes an earlier verdict of its tag (otherwise a verdict covers a packet that
  arrived after it).

With the model's switches for these orders set to 0, rumur gives counterexamples of 82 and 2,156
states. The model also shows the epoch weakness of design review R20: an 8-bit per-slice epoch is
exact only while fewer than 256 opens happen on the slice during one verdict's wait.

Slice pipeline model
--------------------

``model/slice_pipeline.m`` follows the slice's flow-table pipeline cycle by cycle at three cells, two
flows and packets of up to two cells: the read-modify-write stage with its same-flow bypass, ingress
link writes and joins, the old tail's rewrite, the stream and drop walkers with their jobs, the
verdict FIFO (two entries) and the link port's priority, granted a cycle ahead. It checks the flow
word against a record of each chain in every cycle, that no cell is lost or freed twice, and that
nothing deadlocks. Run at 21:54 (build/model_lead): no error, 237,817 states in 82 s.

What the models leave out: more than two slices, tags and flows, the timing of data beats and bank
conflicts, truncate (only forward and drop), the register port and BIST. Not yet turned into bench
cases: the two order counterexamples, which the top's fixed latency rules out at the ports.
