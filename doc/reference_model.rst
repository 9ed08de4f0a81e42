Reference model
===============

The reference model (``model/kolda_ref.py``) computes what Kolda-LSU shows at
its request and writeback ports and in its counters when requests are issued
strictly one after another, each after the previous one has been written back
in full and its misses have been filled and replayed. It is written from the
interface specification and the implementation plan, not from the RTL. The
model has no notion of cycles. It takes one request at a time and returns the
groups that the coalescer forms, the outcome of each in the tags, the
writeback of each group and the counters.

The testbench and the model share the memory content. The byte at 40-bit
physical address ``a`` is

``(a[7:0] + 7*a[15:8] + 13*a[23:16] + 29*a[31:24] + 31*a[39:32] + 0x5A) mod 256``

and the unit serves loads only, so a lane's value never depends on the state
of the cache.

Modelled behaviour
------------------

===============  ==============================================================
Part             Behaviour
===============  ==============================================================
Coalescer        The lowest active lane leads. Every active lane on the
                 leader's 128-byte line joins its group, and the lanes leave
                 the remaining mask. Groups are listed in leader order. An
                 empty mask gives no group.
Lane value       Little-endian. Size code bits [1:0] give a byte, a halfword
                 or a word, and code 3 is served as a word. Address bits below
                 the access size are ignored. Bit 2 sign-extends a byte or a
                 halfword from its top bit.
Writeback        One per group, with the group's mask, the lane values in the
                 mask and zero elsewhere, and the request's warp and register.
Tags             128 sets of 4 ways, indexed by address bits [13:7] and tagged
                 by bits [39:14]. A group hits when its tag is valid in its
                 set, and otherwise allocates a victim way.
Pseudo-LRU       A 3-bit tree a set, described below.
Counters         ``REQUESTS``, ``LINES``, ``HITS``, ``MISSES``, ``MERGES``,
                 ``FILL_BEATS`` and ``REPLAYS``, 32 bits, wrapping, cleared by
                 reset and by a counter clear.
Invalidate       Clears every valid bit. The pseudo-LRU state is kept.
===============  ==============================================================

Under sequential traffic each request adds to the counters as follows, where
``g`` is its number of groups and ``m`` the number that miss.

==============  ============
Counter         Increment
==============  ============
``REQUESTS``    1
``LINES``       ``g``
``HITS``        ``g - m``
``MISSES``      ``m``
``MERGES``      0
``FILL_BEATS``  ``4m``
``REPLAYS``     ``m``
==============  ============

Pseudo-LRU rule
---------------

The model uses the common tree pseudo-LRU, because the implementation plan
states no other. Each set has three bits.

=====  ====================================================================
Bit    Meaning
=====  ====================================================================
0      half that holds the victim: 0 for ways 0 and 1, 1 for ways 2 and 3
1      victim among ways 0 and 1 (0 or 1)
2      victim among ways 2 and 3 (0 for way 2, 1 for way 3)
=====  ====================================================================

An access to way ``w`` sets bit 0 to point at the other half and sets the bit
of its own half to point at the other way of that half. The bit of the other
half is left alone. Hits update the tree with the way hit, and a miss updates
it with the way it allocates, both in TC. From the reset value 0, four misses
in one set take ways 0, 2, 1 and 3, and the fifth evicts way 0.

The victim follows the bits among the ways that no live CAM entry holds. When
both ways of the half chosen by bit 0 are held, the other half is taken, and
when the way chosen within the half is held, its neighbour is taken. Valid
bits play no part in the choice.

Assumptions
-----------

* Every case starts from a reset unit, with all lines invalid and the
  counters at zero. The pseudo-LRU reset value is taken as 0. Outcomes do not
  depend on it, because the tree is symmetric and every way starts invalid,
  and the case generator checks this against the other seven values.
* The groups of one request touch distinct lines, and the previous request
  has completed before a request is issued, so no group is merged and
  ``MERGES`` stays 0.
* Closing tag writes and replays do not update the pseudo-LRU state.
* When several groups of one request miss in one set, the model takes every
  entry of the request as live until the request's last group has issued, so
  a later miss in that set avoids the ways of the earlier ones. A fifth miss
  waits, and the waiting entries of a set take the freed ways in the order in
  which the earlier entries allocated them, as if the L2 returned lines in
  miss request order. The RTL can free entries earlier or in another order,
  so the case files avoid this by placing the lines of one request in
  distinct sets.

Not modelled
------------

The model leaves out cycle timing (``req_ready``, latency and throughput),
overlap between requests, the order of writebacks within a request, which the
interface specification leaves free, the miss request and fill ports, fill
order, dropped beats and ``DROPPED_BEATS``, the overflow buffer and waiting
entries under overlapping traffic, ``OUTSTANDING``, ``STATUS``, the AHB-Lite
slave and resets in mid-traffic. These are checked by the testbench directly
against the interface specification.

Case files
----------

``model/gen_cases.py`` writes ``tests/cases/sequential_seed<N>.txt``, one file
a seed, for seeds 1 to 4 with 60 requests each. Each file starts with a
comment line that names the generator and its arguments, and the files are
committed with it. The testbench offers each request after the unit is idle,
starting from reset, and compares the union of each request's writebacks and
the final counters. Fields are hexadecimal and separated by single spaces.
Lines that start with ``#`` are comments, and the generator adds one before
each request with its kind and the outcome of each group.

======  ===============================================================
Record  Fields
======  ===============================================================
``R``   warp (2 digits), register (2), size code (1), mask (8), then the
        32 lane addresses (10 each), lane 0 first
``E``   warp (2), register (2), mask (8), then the 32 lane values (8
        each), zero outside the mask, following its ``R`` line
``C``   counter name, then its value at the end (8)
======  ===============================================================

A request with an empty mask has no ``E`` line. Inactive lanes carry random
addresses, which must not affect the result.

Every file contains each of the eight size codes, one empty mask, coalesced
warps with all 32 lanes on one line, requests whose lanes are scattered over
two to five lines, repeated lines that hit, and two sets that receive five and
six lines, so that lines are evicted past four ways and missed again.

Running
-------

The model needs Python 3.11 and no package. The tests need pytest
(``pip install pytest``), and run from the repository root:

.. code-block:: sh

   python3 -m pytest -q model
   python3 model/gen_cases.py
   python3 model/kolda_ref.py tests/cases/*.txt

The first command runs the model's tests, which check the coalescing order,
every size code, sign extension, the pseudo-LRU victim order, the counters
and invalidate against values worked out by hand from the interface
specification. It also checks that each committed case file agrees with the
model, that it is reproduced exactly by the arguments in its first line, and
that the file checker rejects a changed value, a changed or missing counter
and a missing ``E`` line. The second command rewrites the case files, and the
third checks case files against the model and exits with 1 on any mismatch.
