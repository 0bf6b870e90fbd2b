Expressions
===========

Fields are defined by expressions in a subset of the usual regular expression
syntax. The expression compiler of the reference model turns up to eight of
them into the tile tables, and every tile runs the same tables. The tables
are then matched by the rules given in Matching, which give the
leftmost-greedy capture for every expression in the subset.

A field has a name, a type (``string``, ``decimal`` or ``hex``) and one
expression. Field *f* is the *f*-th field given to the compiler, and its type
goes into bits 2\ *f*\ +1 to 2\ *f* of ``FIELD_TYPE``. Field names must be
unique identifiers.

Syntax
------

An expression has one to four alternatives, separated by ``|`` at its top
level. Each alternative is a concatenation of atoms with exactly one capture
group, written ``(...)`` or ``(?P<name>...)``, where the name must be the
field's own. An alternative may begin with ``^`` and end with ``$``.

.. list-table::
   :header-rows: 1

   * - Atom
     - Matches
   * - printable ASCII character (0x20 to 0x7E)
     - That byte
   * - ``\`` and a punctuation character
     - That character
   * - ``\n \t \r \f \v``
     - 0x0A, 0x09, 0x0D, 0x0C, 0x0B
   * - ``\xHH``
     - The byte with hex value HH
   * - ``.``
     - Every byte, because a line never holds a newline
   * - ``\d``, ``\D``
     - ``0`` to ``9``, and every other byte
   * - ``\w``, ``\W``
     - ``0`` to ``9``, ``A`` to ``Z``, ``a`` to ``z`` and ``_``, and every
       other byte
   * - ``\s``, ``\S``
     - 0x20 and 0x09 to 0x0D, and every other byte
   * - ``[...]``, ``[^...]``
     - Bracket class of characters, escapes, ranges and the classes above,
       or its complement. A ``]`` first in the class is a member.

An atom may carry one quantifier: ``?`` (optional), ``*`` (optional and
repeated) or ``+`` (repeated).

The compiler rejects everything else, with a message that names the cause.
In particular it rejects:

* two optional atoms in a row
* a capture group that is empty or begins with an optional atom
* groups other than the capture group, nested groups, a quantifier on a
  group, and ``|`` inside a group
* counted repetition (``{m,n}``), lazy and possessive quantifiers, back
  references and other escapes of letters, such as ``\b``
* ``^`` or ``$`` anywhere but at the ends of an alternative
* bytes outside printable ASCII written literally (``\xHH`` must be used)
* a bracket class that matches no byte, a reversed range, or a range that
  begins or ends at a class such as ``\d``
* more than eight fields, more than 16 byte classes over all fields, and
  expressions that cannot be placed on their fields' result slots

Two optional atoms in a row would need a fifth predecessor, and a capture
that begins with an optional atom would need the capture start to follow a
skip. Both would break the four-predecessor limit of the tile.

Byte classes
------------

Every distinct atom defines a set of bytes. Two byte values belong to the
same class when they lie in exactly the same sets. Classes are numbered in
the order of their lowest byte value, so class 0 always holds byte 0x00. The classifier table holds the class of
every byte value, and a set of expressions that splits the bytes into more
than 16 classes is rejected.

States
------

An alternative of *n* atoms takes *n* + 1 consecutive states. Atom *i* is
state *b* + *i*, and state *b* + *n* is the result state, where *b* is chosen
so that the result state is one of the field's result slots (see Matching).
Alternatives of one field take slots in the order in which they are written,
so the first alternative has the lowest slot and wins ties. The compiler
searches for slots on which no two alternatives overlap. States that no
alternative uses have no flags and no reach bits and are never active.

Each state's structure flags follow from its atom:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set on
   * - ``ENTRY``
     - Atom 0, and atom 1 when atom 0 is optional
   * - ``ANCHOR_START``
     - The ``ENTRY`` states of an alternative that begins with ``^``
   * - ``PREV``
     - Every atom but atom 0, and every result state
   * - ``SKIP``
     - Atom *i* (*i* of 2 or more) when atom *i* - 1 is optional, and the
       result state when the last of two or more atoms is optional
   * - ``SELF``
     - Atoms with ``*`` or ``+``, and every result state
   * - ``CAP_OPEN``
     - The first atom of the capture group
   * - ``CAP_IN``
     - Every atom of the capture group
   * - ``ANCHOR_END``
     - The result state of an alternative that ends with ``$``

The reach word of class *c* has the bit of every atom state whose atom
matches the bytes of *c*, and the bit of every result state, so a result
state keeps its match to the end of the line. The result-slot word has bit
4\ *f* + *k* for every slot *k* that an alternative of field *f* ends on.

The compiler prints its output as AHB writes, one line each with the byte
address and the data in hex: the classifier, reach, structure and
result-slot words at ``TABLE``, then ``FIELD_TYPE`` at 0x0008.

Worked examples
---------------

Every example below is compiled as field 0 alone with ``NFA_STATES`` of 64.
Field 0 then has its result slots at states 1, 17, 33 and 49. Tags are given
as (``ms``, ``cs``, ``ce``).

Repetition ahead of the capture
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``path=.+/(\w+)`` has eight atoms and needs nine states. Slot 0 (state 1) is
too low, so the alternative ends on slot 1 and takes states 9 to 17. The
atoms split the bytes into eight classes: 0 (bytes no other atom names),
1 (``/``), 2 (the other word characters), 3 (``=``), 4 (``a``), 5 (``h``),
6 (``p``) and 7 (``t``).

.. list-table::
   :header-rows: 1

   * - State
     - Atom
     - Flags
     - Reach classes
   * - 9
     - ``p``
     - ``ENTRY``
     - 6
   * - 10 to 13
     - ``a``, ``t``, ``h``, ``=``
     - ``PREV``
     - 4, 7, 5, 3
   * - 14
     - ``.+``
     - ``PREV``, ``SELF``
     - 0 to 7
   * - 15
     - ``/``
     - ``PREV``
     - 1
   * - 16
     - ``\w+``
     - ``PREV``, ``SELF``, ``CAP_OPEN``, ``CAP_IN``
     - 2, 4, 5, 6, 7
   * - 17
     - result
     - ``PREV``, ``SELF``
     - all

The structure words are 0x01010800 at 0x102 and 0x000003C3 at 0x104, and the
result-slot word is 0x00000002. On the line ``path=a/b/c`` the active states
after each byte are:

.. list-table::
   :header-rows: 1

   * - Offset
     - Byte
     - Active states and tags
   * - 0 to 4
     - ``path=``
     - One state each, 9 to 13, all (0, 0, 0)
   * - 5
     - ``a``
     - 14 (0, 0, 0)
   * - 6
     - ``/``
     - 14 (0, 0, 0), 15 (0, 0, 0)
   * - 7
     - ``b``
     - 14 (0, 0, 0), 16 (0, 7, 8)
   * - 8
     - ``/``
     - 14 (0, 0, 0), 15 (0, 0, 0), 17 (0, 7, 8)
   * - 9
     - ``c``
     - 14 (0, 0, 0), 16 (0, 9, 10), 17 (0, 7, 8)
   * - close
     -
     - 17 (0, 9, 10)

At offset 9 state 16 is entered from state 15, so ``CAP_OPEN`` sets ``cs``
to 9 and ``CAP_IN`` sets ``ce`` to 10. In the close step state 17 has two
candidates, (0, 7, 8) from itself and (0, 9, 10) from state 16. The match
starts are equal, so the larger capture start wins, and field 0 is found
with the capture ``c`` at offsets 9 to 10. Ranking by capture start alone
would have kept ``b``.

Optional atom
^^^^^^^^^^^^^

``n=-?(\S+)`` takes states 13 to 17. State 15 (``-?``) has ``PREV`` only,
and state 16 (``\S+``) has ``PREV``, ``SKIP``, ``SELF``, ``CAP_OPEN`` and
``CAP_IN``, so it can be entered past the optional sign. On ``n=-42`` state
16 is entered at offset 2 from state 14 through ``SKIP`` with (0, 2, 3),
which takes the sign into the capture. At offset 3 it has two candidates,
(0, 2, 4) from itself and (0, 3, 4) from state 15. The larger capture start
wins, so the sign stays out of the capture, and the field is ``42`` at
offsets 3 to 5.

Alternatives
^^^^^^^^^^^^

``t=(\d+)|t=(\w+)`` places its first alternative on slot 1 (states 14 to
17) and its second on slot 2 (states 30 to 33). On ``t=4b`` both slots are
active after the close step, with (0, 2, 3) in state 17 and (0, 2, 4) in
state 33. The match starts are equal, so the lower slot wins and the field
is ``4`` at offsets 2 to 3, as the first alternative is written first. On
``t=42`` both give offsets 2 to 4.

End anchor
^^^^^^^^^^

``(\w+)/?$`` takes states 15 to 17. State 15 has ``ENTRY``, ``SELF``,
``CAP_OPEN`` and ``CAP_IN``, state 16 (``/?``) has ``PREV``, and the result
state 17 has ``PREV``, ``SKIP``, ``SELF`` and ``ANCHOR_END``. State 17 is
never entered before the close step. On ``a/bc/`` the match that starts at
offset 0 reaches state 16 at offset 1 but cannot go on, and a new match
starts at offset 2. The close step enters state 17 from state 16 with
(2, 2, 4), so the field is ``bc``.
