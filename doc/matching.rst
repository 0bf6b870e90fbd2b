Matching
========

Each tile runs one bit-parallel NFA of ``NFA_STATES`` states (*N* below) over
its line, two bytes per cycle. The tables that define it are the same in all
eight tiles. They are compiled from up to eight field expressions, one
capture group each, by the compiler in the reference model.

States and tags
---------------

State *s* is active after byte *o* when byte *o* ended a partial match at
that state. Each state carries three 12-bit tags: the match start offset
``ms``, the capture start offset ``cs`` and the capture end offset ``ce`` (one
past the last captured byte). Offsets count from the first byte of the line.

A state has at most four predecessors, chosen by its structure flags:

* ``PREV``: state *s* - 1
* ``SELF``: state *s* itself (repetition)
* ``SKIP``: state *s* - 2, where state *s* - 1 is optional
* ``ENTRY``: none, the match starts at this byte, with ``ms`` = *o* and
  ``cs`` = ``ce`` = 0. With ``ANCHOR_START`` this candidate exists only at
  offset 0.

Step rule
---------

For byte *o* of class *c*, every state *s* is updated at once from the state
vector before the byte:

1. Each enabled predecessor that is active gives a candidate with its tags.
2. Capture actions are applied to each candidate. A candidate that is not
   ``SELF`` gets ``cs`` = *o* where the state has ``CAP_OPEN``. Every candidate
   gets ``ce`` = *o* + 1 where the state has ``CAP_IN``.
3. The state is active when some candidate exists and bit *s* of the reach
   word of class *c* is set.
4. Its tags are those of the best candidate. Candidate A is better than B
   when A's ``ms`` is smaller, or the ``ms`` are equal and A's ``cs`` is
   larger, or both are equal and A's ``ce`` is larger. Equal tags are equal
   candidates. The tags of an inactive state are not defined.

The smaller match start gives the leftmost match. Among matches with the same
start, the larger capture start prefers the longest repetition ahead of the
capture, and the larger capture end the longest repetition inside it, which is
the leftmost-greedy choice for the accepted expressions.

The state vector is all zero before the first byte of a line.

Result states and line close
----------------------------

Each field *f* owns four result slots *k* = 0 to 3, at the fixed state
numbers

   slot(*f*, *k*) = *k* · *N*/4 + *N*/4 - 1 - floor((7 - *f*) · *N*/32)

An expression ends in its field's slot state, which repeats on every class
and so keeps the best match of the line. A slot that is not in use is an
ordinary state. An in-use slot must have neither ``CAP_OPEN`` nor ``CAP_IN``, and a
capture must open before it closes. The result of tables that break these
rules is not defined. *N* must be a multiple of 8 from 48 to 80.

A result state is entered from its predecessor one byte after the
expression's last byte, so every line ends with a close step. The close step
uses offset *o* equal to the line length, has no byte and no ``ENTRY``
candidate, and its reach word is the mask of in-use result slots. Any state
with ``ANCHOR_END`` takes its ``PREV`` and ``SKIP`` candidates only in the close step. The
compiler sets it on result states, where it implements ``$``, and drawn tables
also set it on other states.

In a word with one byte the second step is the close step. In the word of an
empty line both steps are close steps. After a last word with two bytes the
tile runs the close step in the next cycle, which must have no word.

Field selection
---------------

After the close step, field *f* is found when one of its in-use slots is
active. Among those, the slot with the smallest ``ms`` wins, and on equal
``ms`` the smaller *k*. The field's result is that slot's ``cs`` and ``ce``.
Alternatives of one field therefore rank by match start, then in the order in
which they are written.
