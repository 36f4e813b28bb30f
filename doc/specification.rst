Killarney-DMM specification
===========================

Killarney-DMM culls displaced micro-meshes for one RT core. For each ray and
displaced base triangle it returns every microtriangle, down to the ray's level
limit (at most level 5 of the subdivision), that the ray can hit. The ray is
projected into the base triangle's barycentric (u, v) plane, and its footprint,
widened by the displacement shell, is walked breadth-first down the subdivision
hierarchy, four children per level, as conservative rasterization would walk it.

The block is one flat macro on ASAP7, clocked at 1.0 GHz, and is arrayed 144
times on the GPU, mirrored on odd SMs. The traversal unit sits to the west and
the intersection unit to the east. The ports and registers are specified in the
interface document (Killarney-DMM interface), and the review of this plan in
the design review table.

Operation
---------

A request carries one ray in the base triangle's frame: origin, direction,
inverse height direction, shell bounds and slope as FP32, a 32-bit
base-triangle ID and a 6-bit tag. The ingest flushes denormals and converts each
field to fixed point. The projection moves the origin to the two shell
crossings and derives the line, the segment bounds and the widened half-width
of the footprint. These go into one 256-bit ray-table row, which is written
into both ray tables when the ray enters as a root.

Work proceeds in passes. In each pass the sequencer reads the candidates of one
queue set (the read set), two candidates a cycle, and the expansion lanes write
the surviving children into the other set (the write set). A lane evaluates the
line function E and the along-line function G at the parent's three corners and
three edge midpoints, then tests the four children. A child survives when its
three vertices do not all lie beyond +w or all beyond -w in E, and do not all
lie below g_lo or all above g_hi in G. Survivors below the ray's level limit go
to the compaction, which packs them into whole rows of the write set. Survivors
at the level limit go to the response.

A ray's root (the base triangle, level 0) never enters a queue. Lane 0 expands
it in the cycle its row is written, and the ray's last children leave in pass
k + limit - 1, where k is the pass of its root. At the end of that pass the
ray's done record becomes pending, and it is sent in a free response slot. The
tag is free again once the done record has been accepted.

Formats
-------

Request fields
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - o_u
     - origin, u
   * - 63:32
     - o_v
     - origin, v
   * - 95:64
     - o_h
     - origin, height
   * - 127:96
     - d_u
     - direction, u
   * - 159:128
     - d_v
     - direction, v
   * - 191:160
     - d_h
     - direction, height (carried, not used by the culling)
   * - 223:192
     - r_h
     - inverse height direction, 1/d_h as the traversal unit computed it
   * - 255:224
     - h_min
     - lower shell bound
   * - 287:256
     - h_max
     - upper shell bound
   * - 319:288
     - slope
     - displacement slope: a shell point at height h lies at most slope * abs(h) from its base position in (u, v)
   * - 351:320
     - triangle
     - base-triangle ID
   * - 357:352
     - tag
     - ray tag
   * - 383:358
     - reserved
     - zero

The ray is defined by the request as given: it crosses height h at
(o_u, o_v) + (h - o_h) * r_h * (d_u, d_v). The inverse height direction is
authoritative, so a traversal unit that rounds 1/d_h gets the footprint of the
line it rounded to.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Fraction bits
     - Range
     - Use
   * - X48
     - 48, two's complement
     - 22
     - [-2^25, 2^25)
     - origin, shell bounds, crossings, widening
   * - F26
     - 26, two's complement
     - 22
     - [-8, 8)
     - ray-table coefficients
   * - M24
     - 24-bit two's complement mantissa m, signed exponent e
     - 
     - m * 2^(e - 22)
     - multiplier operands

An M24 value is normalized: m lies in [2^22, 2^23) or [-2^23, -2^22), so its
two top bits differ, or m and e are both zero. A positive value therefore lies
in [2^e, 2^(e+1)) and a negative one in [-2^(e+1), -2^e). Rounding a value to
M24 takes e from the exact value by that rule and rounds to a multiple of
2^(e - 22) with floor or ceil, which keeps 23 significant bits. A ceil can reach
the next power of two (m = 2^23, or m = -2^22 for a negative value), and the
result is then renormalized without changing its value. Every later step uses
only operand values, so any normalized form gives the same bits. For finite
requests the exponents stay within [-256, 256], and 10 bits hold them.

X48 and F26 have the same 22 fraction bits, so narrowing to F26 clips or
saturates and never rounds.

Rounding
~~~~~~~~

Every rounding is directed. floor means toward minus infinity, which for a two's
complement value is truncation. ceil means toward plus infinity. Lower bounds
are rounded with floor and upper bounds with ceil, and the roundings of the
shell bounds, the height offsets and the displacement only lengthen the segment
or widen the footprint. Values that are not bounds (the origin, the direction,
the crossings, the line's coefficients and every product that feeds them) are
rounded with floor, and their error is absorbed by the error term e below. The
reference model (``model/dmm_model.py``) defines each step, and the RTL matches
it bit for bit.

Ingest
~~~~~~

1. A field whose exponent is zero is taken as zero, whatever its sign
   (denormals flushed). A field whose exponent is 255 is non-finite.
2. o_u, o_v, o_h and h_min convert to X48 with floor, h_max with ceil. A field
   whose FP32 magnitude is 2^25 or more is out of range.
3. The direction is scaled by a power of two. Let k be chosen so that
   max(abs(d_u), abs(d_v)) * 2^k lies in [1/2, 1). The line direction
   (du2, dv2) is then floor(d_u * 2^k * 2^22) and floor(d_v * 2^k * 2^22) as
   F26 integers, so both lie in [-2^22, 2^22). If d_u = d_v = 0 the ray has a
   point footprint, and du2 = 0, dv2 = -2^22 (that is, -1.0).
4. Each crossing's height offset is formed in X48:
   dh_hi = h_max - o_h and dh_lo = h_min - o_h - 1 ulp. Because o_h was
   floored, these include the true offsets.
5. The conservative flag is set by a non-finite value in any of the ten FP32
   fields (d_h included), a negative slope (sign set and exponent not zero),
   h_min above h_max (compared as FP32 values after the flush), any X48
   conversion out of range, or a height offset whose magnitude is 2^25 or more.

Projection
~~~~~~~~~~

Each product is an M24 by M24 multiplication on one of the two 24x24 signed
multipliers. Its exact 48-bit result is either rounded to M24 or aligned into
X48 with the stated rounding. The operands are rounded to M24 as follows:

- r_h, d_u and d_v with floor, since a 24-bit significand and a sign need 25
  bits,
- dh_hi with ceil and dh_lo with floor,
- u0, v0, u1 and v1 with floor,
- du2 and dv2 exactly, because they have at most 23 significant bits,
- slope and hmax_abs with ceil, because disp is an upper bound. hmax_abs is
  whichever of the FP32 fields h_min and h_max, after the flush, has the larger
  magnitude (h_max on a tie), taken positive.

.. list-table::
   :header-rows: 1

   * - Product
     - Operands
     - Result
   * - p1
     - r_h * d_u
     - s_u, M24 floor
   * - p2
     - r_h * d_v
     - s_v, M24 floor
   * - p3
     - dh_hi * s_u
     - u0 = o_u + p3, p3 X48 floor
   * - p4
     - dh_hi * s_v
     - v0 = o_v + p4, p4 X48 floor
   * - p5
     - dh_lo * s_u
     - u1 = o_u + p5, p5 X48 floor
   * - p6
     - dh_lo * s_v
     - v1 = o_v + p6, p6 X48 floor
   * - p7
     - dv2 * u0
     - X48 floor
   * - p8
     - du2 * v0
     - X48 floor
   * - p9
     - du2 * u0
     - X48 floor
   * - p10
     - dv2 * v0
     - X48 floor
   * - p11
     - du2 * u1
     - X48 floor
   * - p12
     - dv2 * v1
     - X48 floor
   * - p13
     - slope * hmax_abs
     - disp, X48 ceil

The two multipliers give 14 product slots in the 7 cycles of one ray, and 13
are used. The results depend only on these formulas, so the products can be
issued in any order. If p3, p4, p5, p6 or p13 falls outside the X48 range it
saturates and sets the conservative flag, and so does a crossing (u0, v0, u1 or
v1) whose magnitude is 2^25 or more. p7 to p12 cannot leave the range, because
their crossings are below 2^25 in magnitude and abs(du2) and abs(dv2) are at
most 1. From the products:

- c = p7 - p8, g0 = p9 + p10 and g1 = p11 + p12, formed exactly (49 bits).
- widen = disp + ceil(disp / 2). A point displaced by d in (u, v) moves E and G
  by at most d * abs((a, b)), and abs((a, b)) is at most sqrt(2) after the
  scaling, so the displacement is widened by 1.5.
- T = 1 + the largest integer part of abs(o_u), abs(o_v), abs(u0), abs(v0),
  abs(u1), abs(v1), taken from the X48 values (the magnitude shifted right by
  22). The error term e = T * 2^-18 + 2^-17 (in X48 ulps, 16 * T + 32) bounds
  the rounding of the origin, the crossings, the direction and c, which all
  grow with the distance from the triangle.
- The row takes a = -dv2 and b = du2 (exact), c, w = widen + e,
  g_lo = min(g0, g1) - widen - e and g_hi = max(g0, g1) + widen + e. c, g_lo
  and g_hi are clipped to [-4, 4], and w saturates at the largest F26 value
  (2^25 - 1 ulps). Over the base triangle abs(a*u + b*v) is below 2, so
  clipping to that box never culls a child that the unclipped test would keep,
  and a saturated w is larger than abs(E), which stays below 6 there.

A conservative ray's row has a, b, c, w, g_lo and g_hi all zero, so no row bit
depends on how a rejected field would have propagated. Its level limit, flag
and base-triangle ID are filled in as usual.

The along-line function uses the direction itself: G = b * u - a * v, so the
row needs no separate coefficients. For a point footprint (a, b) = (1, 0),
E = u - o_u and G = -v, and both intervals become the widened point's box.

As an example, the ray from (-0.1, 0.1, 20) along (0.02, 0.01, -1) with
r_h = -1, shell [0, 0.1] and slope 0.2 reaches the shell near (0.3, 0.3). It
has T = 1, e = 48 and the row below (F26 integers in ulps of 2^-22), and at
level limit 5 it expands 25 parents and returns 30 microtriangles.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Field
     - Value
   * - u0, v0
     - 1249901, 1254096
     - u1, v1
     - 1258290, 1258290
   * - a
     - -1342177
     - b
     - 2684354
   * - c
     - -402653
     - w
     - 125879
   * - g_lo
     - 1075367
     - g_hi
     - 1333836
   * - disp
     - 83887
     - widen
     - 125831

Ray-table row
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 25:0
     - a (F26)
   * - 51:26
     - b (F26)
   * - 77:52
     - c (F26)
   * - 103:78
     - w (F26)
   * - 129:104
     - g_lo (F26)
   * - 155:130
     - g_hi (F26)
   * - 158:156
     - level limit (1 to 5)
   * - 159
     - conservative flag
   * - 191:160
     - base-triangle ID
   * - 255:192
     - zero

The example ray above, with base-triangle ID 0x1234 and limit 5, packs to
0x1234_5051_6930_1068_a700_7aed_ff9d_b230_a3d7_0beb_851f (upper bits zero).

Candidate record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - ray tag
   * - 25:23
     - level (0 to 5)
   * - 22
     - orientation (0 up, 1 down)
   * - 21:17
     - u
   * - 16:12
     - v
   * - 11:10
     - kind (0 candidate, 1 coarse, 2 done)
   * - 9:0
     - zero

At level L the grid has 2^L steps per side. An up triangle (u, v) has vertices
(u, v), (u+1, v), (u, v+1) in grid steps, and a down triangle (u, v) has
(u+1, v), (u, v+1), (u+1, v+1). A done record carries the tag, and its other
fields are zero. The root is the up triangle (0, 0) at level 0.

Children
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Child
     - of up (U, V)
     - of down (U, V)
   * - 0
     - up (2U, 2V)
     - down (2U+1, 2V)
   * - 1
     - up (2U+1, 2V)
     - down (2U, 2V+1)
   * - 2
     - up (2U, 2V+1)
     - down (2U+1, 2V+1)
   * - 3
     - down (2U, 2V)
     - up (2U+1, 2V+1)

Lane arithmetic
~~~~~~~~~~~~~~~

The lane works in level-5 grid units, where a point (i, j) has u = i/32 and
v = j/32 with i and j from 0 to 32. E and G are then exact integers in units of
2^-27: E27 = a*i + b*j + 32*c and G27 = b*i - a*j, with a, b and c as F26
integers. The bounds are scaled the same way (32*w, 32*g_lo, 32*g_hi). With
the row limits above, E27, G27 and the scaled bounds all fit in 31 bits (two's
complement). A parent at level L with base point
Q = (U*s, V*s), s = 2^(5-L), has its six points at Q plus the offsets below
(h = s/2), so the lane needs the products at Q and shifts by L.

.. list-table::
   :header-rows: 1

   * - Point
     - up parent
     - down parent
   * - P0
     - (0, 0)
     - (s, 0)
   * - P1
     - (s, 0)
     - (0, s)
   * - P2
     - (0, s)
     - (s, s)
   * - P3
     - (h, 0)
     - (h, h)
   * - P4
     - (0, h)
     - (s, h)
   * - P5
     - (h, h)
     - (h, s)

Up parent: child 0 has P0, P3, P4; child 1 P3, P1, P5; child 2 P4, P5, P2;
child 3 P3, P4, P5. Down parent: child 0 has P0, P3, P4; child 1 P3, P1, P5;
child 2 P4, P5, P2; child 3 P3, P4, P5. (The labels were chosen so that both
orientations share the table.)

A child is culled when all three of its vertices have E27 > 32*w, or all have
E27 < -32*w, or all have G27 < 32*g_lo, or all have G27 > 32*g_hi. A ray whose
row has the conservative flag is not expanded: its root goes to the response as
a coarse record.

Why no hit is culled
~~~~~~~~~~~~~~~~~~~~

A ray hits the displaced surface at a point of height h in [h_min, h_max]. Its
(u, v) there lies on the segment between the true crossings, and the base point
q under the hit lies within slope * abs(h), so within disp, of that segment.
Over the true segment the row's E lies between -e and +e, and G within
[min(g0, g1) - e, max(g0, g1) + e] (budget below). The gradients of E and G
have length abs((a, b)), at most sqrt(2), so at q abs(E) is at most w and G
lies in [g_lo, g_hi]. An affine function takes its extremes over a triangle at
the vertices, so every triangle containing q, at every level, has a vertex with
E at most w, one with E at least -w, one with G at least g_lo and one with G at
most g_hi, and none of the four culling tests fires. Clipping c, g_lo and g_hi
and saturating w change no outcome, as shown under Projection.

The error term covers the worst case of each rounding added up, in X48 ulps:

.. list-table::
   :header-rows: 1

   * - Source
     - Bound on E
     - Bound on G
   * - c, g0 and g1 from crossings rounded to M24, and their two floors
     - 2T + 2
     - 2T + 2
   * - crossing off the true one: s_u and s_v each rounded three times (the
       rounding of r_h is common and only moves it along the line), the origin
       and p3 to p6 floored
     - 8T + 4
     - 12T + 4
   * - direction rounded to 22 bits, over the segment length (at most
       2.9 * T)
     - 4T
     - 0
   * - total, against e = 16T + 32
     - 14T + 6
     - 14T + 6

The outward roundings of h_min, h_max, dh_hi and dh_lo only lengthen the
segment and need no share of e. The model's tests check this budget against the
exact crossings of several thousand rays, including origins up to 10^6 away,
and check every culled child against an exact rational distance to the segment.

e grows with the distance of the origin from the triangle. A ray started 20,000
units away gets e of about 0.076, the width of 2.4 level-5 microtriangles, so
it returns more records than the same ray started at the shell. It is never
made conservative for that reason alone. The test rays started 20 and 1,000
units above the shell return the same records as their shell-started twins.

Pipeline
--------

The passes, the queue sets, compaction, response credits and the done records
are described in the sections below, one per unit. The lane pipeline, counted
from the cycle the bank read is issued:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bank read issued
   * - 1
     - bank data, 4:1 bank mux, parent register, tag compare
   * - 2
     - ray-table read (only on a new tag)
   * - 3
     - row register
   * - 4
     - grid positions and partial products of E and G at six points
   * - 5
     - sums
   * - 6
     - child tests, survivor bits
   * - 7
     - rank, rotate, tail update
   * - 8
     - full row write to the write set
   * - 9
     - partial row at the end of a pass

Queue sets
~~~~~~~~~~

Eight fakeram_256x64 banks form two sets: set A is banks 0 to 3 and set B banks
4 to 7. A word holds two records (bits 31:0 first). A row is the same address in
the four banks of a set and holds eight records, record r of a row in bank r/2,
half r mod 2. A set holds 2,048 records. Word j of a set (records 2j and 2j+1)
is bank j mod 4, address j/4.

Passes
~~~~~~

A pass reads one queue set (its read set) and writes the survivors of its
parents into the other set (its write set). The next pass reads that write set,
so the two sets alternate. Each set has a committed word count, which the
compaction raises by four words when it writes a full row (in the cycle after
the write) and sets to the final count, rounded up to whole words, when the
pass that writes the set ends. The set is then marked final.

The sequencer reads one word a cycle at its head pointer while the head is
below the committed count of the read set. A row write into the read set takes
the four banks in that cycle and the read waits one cycle. When the read set is
final and the head has reached its count, or the last word is read in this
cycle, reading moves to the other set in the next cycle with the head at zero.
This is the overlapped switch. The new read set is still being written by the
pass that is draining, so reading stops whenever the head catches up with its
committed count. The set just left becomes the write set of the new pass, and
its tail, count and final mark are cleared one cycle later. After a reset set A
is empty and final, so pass 0 reads nothing and switches in its first cycle.

Words go into a buffer of three records, each kept with the set it came from.
A lane cycle is started in c0 and takes its parents in c1 from the buffer and
the word arriving from the banks, oldest first:

.. list-table::
   :header-rows: 1

   * - Lane cycle
     - Lane 0
     - Lane 1
   * - read
     - the oldest record
     - the next record, if it came from the same set
   * - root
     - the root from the ray stage
     - the oldest buffered record, if it belongs to this pass and lane 1 holds
       its ray's row, unless it is the last record of a pass whose reads are
       done
   * - idle
     - nothing
     - nothing

A lane cycle therefore never mixes two passes, and lane 1 idles at a pass
boundary. Roots go first. A root cycle needs a response credit and a row in the
ray stage, and a read cycle needs a credit and at least one record. With one
lane (LANES = 1) lane 0 takes one record a lane cycle. A word is read when the
buffer, after the next lane cycle has taken its share, still has room for it,
so it never holds more than three records. A root cycle counts as taking
nothing in this check, because the tag compare of lane 1 is made in c1, and
this keeps the compare off the bank read path.

A pass ends for the lanes when reading has moved on and none of its records is
left in the buffer. In that cycle an end marker is launched into the next slot
of the pipeline (it may share the slot with the first lane cycle of the next
pass), so it reaches the compaction one cycle after the pass's last
lane cycle. Roots started from then on belong to the next pass. A pass with no
records still ends and sends its marker, so that rays waiting for it get their
done records. Such an empty pass takes 10 cycles.

The sequencer has no encoded state machine. Its state is the read set and
head, the pass fed to the lanes and the buffer, and the reader is in one of
three conditions: reading (head below the committed count), waiting (caught up
with a set that is not final) or switching (final count reached). Each cycle
the feeder starts a root, read or idle lane cycle, and an end marker is due
while the lanes' pass lags the read pass.

Compaction
~~~~~~~~~~

In c7 the compaction takes the survivors that go to the queue (children below
the level limit of parents that were not sent coarse), eight bits in all. It
ranks them in lane and child order and rotates them by the tail of the write
set into that set's staging ring of 16 records, where the record at tail
position p sits in slot p mod 16. In the same cycle the tail of that set
advances by the count of the eight bits. This update is the loop that must close
in one cycle, and it holds a popcount of eight bits, a 12-bit add and the set
mux.

When the ring's fill passes a multiple of eight, the completed row is written in
c8 to the four banks of the write set at address tail/8. Each set has its own
ring, so the draining pass and the new pass never share one. The end marker of
a pass reaches c7 one cycle after the pass's last lane cycle, and if the tail
is not a multiple of eight the partial row is written in the next cycle. The
committed count becomes final at the end of that cycle. The slots of a partial row
beyond the tail hold stale records, which are never read. Bits 11:0 of a queued
record are zero, and only bits 31:12 are staged.

As an example, with seven records staged and eight survivors on the last lane
cycle of a pass, the full row goes to the banks in c8 and the partial row of
seven in c9, and the next pass can read that row from c10 on. This is the
longest case, and the assertion DR-11 checks it.

The room check is made in c6 on the registered tail of the write set, which
the lane cycle ahead may still raise by eight. Lane 0's children go to the queue
only if that tail is at most 2,036, and lane 1's only if it is at most 2,032.
Otherwise the parent is sent to the response as a coarse record, the overflow
event is raised, and the pass goes on. So the tail never exceeds 2,048, which is
asserted.

Response and credits
~~~~~~~~~~~~~~~~~~~~

Every lane cycle, root or read, takes one response credit in c0, and only a
lane cycle that finds the credit signal high is started. In c8 the compaction
hands the lane cycle's beat to the response FIFO with in_valid, whether or not
any slot is used, and that returns the credit. A root at the level limit 1 or a
conservative root therefore has its credit like any other lane cycle. resp_ready
never stops the pipeline. Once all twelve credits are taken, no lane cycle is
started and reads stop when the buffer is full.

.. list-table::
   :header-rows: 1

   * - Slots
     - Content
   * - 0 to 3
     - lane 0: child c in slot c, if it survives at the ray's level limit
   * - 4 to 7
     - lane 1: child c in slot 4 + c, if it survives at the ray's level limit
   * - 0 or 4
     - instead of the children, the lane's parent as a coarse record (kind 1) for
       a conservative root or a parent whose children did not fit

Done records take no credit. The response unit places them in the free slots of
an incoming beat, or in a beat of their own only when an entry is free beyond
every credit already taken.

Tags and done records
~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps four items of state for each of the 64 tags.

.. list-table::
   :header-rows: 1

   * - State
     - Set by
     - Cleared by
   * - busy
     - admission (the ingest's admit pulse)
     - acceptance of the ray's done record on the response port
   * - waiting
     - the root's lane cycle (c0)
     - the end of the ray's done pass
   * - done pass (3 bits)
     - the root's lane cycle: the root's pass plus limit minus 1, or the root's
       pass for a conservative ray, modulo 8
     - not cleared, written again by the tag's next root
   * - done pending
     - the end of the done pass, if waiting
     - the response unit placing the done record

Passes end in order, and a pass counts as ended when its end marker reaches c8,
which is after the last beat of the pass was handed to the response FIFO. So
every record of a ray is in the FIFO before its done record is placed. Because
the done pass lies at most four passes after the root's pass, a 3-bit pass
number is enough. The busy vector goes to the ingest, which admits a request
only when its tag is not busy, so a tag is free again in the cycle after its
done record was accepted. Rays in flight is the count of busy tags, registered.

Resets and clock gating
-----------------------

rst_n is registered at entry, passes one trunk register and then one leaf
register for each unit, all on clk, so the core reset reaches the units three
rising edges after the pin. axi_rst_n has the same tree on axi_clk for the
register slave. The request port, the response port and the AXI ports are held
closed from the edge after the reset input is sampled low until the leaves have
deasserted. With rst_n sampled high at edge e, the core leaves reset after edge
e + 2 and can accept a request or hand out a beat at edge e + 3. The AXI port
counts the same three edges of axi_clk.

A core reset alone empties the queue sets (their contents are dropped, not
cleared), the buffer, the ray stage, the lanes and the response FIFO, and frees
every tag. The counters and sticky bits follow the core reset, and STATUS shows
the core in reset while the counters' leaf is asserted. An AXI reset alone
restores the registers and leaves the core running.

Wide registers that load rarely sit behind clock gates, and every gate's enable
includes the unit's reset so that a reset reaches each register behind it. The
table gives each gate's enable without that reset term (the read data register
takes the AXI reset). Every test enable is scan_en. A gate opens in every cycle
where a register behind it can take a new value, so gating never changes what
the registers hold. Where the exact load condition would put a deep cone on the
enable, the enable is a wider condition that is available early (busy_gate
takes the offered request before its tag check, and a done record in the
output register before resp_ready). Register counts are those of
the synthesized netlist, where constant bits have been removed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Gated registers
     - Enable
   * - ingest
     - raw_gate
     - raw request register (330)
     - request accepted
   * - ingest
     - head_gate
     - head register (493)
     - raw register moves to the head
   * - ingest
     - ray_gate
     - admitted ray (394)
     - head admitted to the projection
   * - ingest
     - offset_gate
     - height offsets (97)
     - offset_load, window A in phase 1
   * - projection
     - pipe_gate
     - operands, multipliers, exponents, aligners, normalizers, crossings,
       displacement, segment bounds (1,765)
     - pipeline advances with a ray in it or starting
   * - projection
     - phase2_gate
     - widen, widen_total (99)
     - phase 2 with a ray in window B or C
   * - projection
     - phase3_gate
     - width (26)
     - phase 3 with a ray in window C
   * - projection
     - phase4_gate
     - near crossing, line_offset (111)
     - phase 4 with a ray in window B or C
   * - projection
     - phase5_gate
     - far crossing (62)
     - phase 5 with a ray in window B
   * - projection
     - phase6_gate
     - window registers B to D, along_near, error term, whole_origin (464)
     - phase 6 with a ray in window A, B or C
   * - projection
     - row_gate
     - row fields and tag (195)
     - row due and the pipeline advances
   * - ray stage
     - slot[0..3].gate
     - four row entries (195 each)
     - row accepted into that entry
   * - ray stage
     - write_gate
     - table-write register (195)
     - root in c1
   * - sequencer
     - busy_gate
     - busy bit of each tag (64)
     - request offered (head valid and projection ready), or a done record in
       the response's output register
   * - sequencer
     - root_gate
     - waiting bit and done pass of each tag (64 + 192)
     - root lane cycle in c0, or pass complete
   * - sequencer
     - pending_gate
     - pending bit of each tag (64)
     - pass complete, or any tag pending
   * - each lane
     - row_gate
     - row register (160)
     - c3 lane cycle that fetches or takes a root
   * - lane 0
     - c2_root_gate, c3_root_gate
     - root row carried to c3 (157 each)
     - root taken in c1, root in c2
   * - each lane
     - c5_gate
     - c5 edge sums and parent (336)
     - lane cycle in c4
   * - each lane
     - c6_gate
     - c6 corner values and parent (262)
     - lane cycle in c5
   * - compaction
     - ring[0..15].gate_a, gate_b
     - 16 ring slots per set (20 each)
     - record written to that slot
   * - compaction
     - beat[0..7].gate
     - 8 beat slots (18 to 20 each)
     - record in that slot of the beat
   * - response
     - entry[0..10].gate
     - ring entries (172 each)
     - beat written to that entry
   * - response
     - out_gate
     - output register (172)
     - output loaded from the ring or bypassed
   * - response
     - stage_gate
     - staged done tags: valid, high and rank (56)
     - any tag pending or staged, or the cycle after a reset
   * - registers
     - counter[0..5].gate
     - the six counters (32 each)
     - nonzero increment
   * - registers
     - read_gate
     - read data register (32, axi_clk)
     - read address accepted

The stage of done tags is loaded during a reset from the pending bits of the
cycle before, which the sequencer's reset clears at the same edge, so stage_gate
also opens in the first cycle after a reset and clears it. Registers that load
in most cycles of the workload (the lane pipeline from c2 to c4, the record
buffer, the read pointers) and small groups (the compaction tails and commits,
the response ring pointers) stay on the free-running clock. The compaction
tails are also kept off any gate because the tail update must close in one
cycle.

Clearing the sticky bits
------------------------

From release 1.2, STATUS bits 2 (overflow seen) and 3 (conservative ray seen)
are write-one-to-clear, so that the driver can clear them after reading them
without a core reset. The change is made as a metal-only ECO on release 1.2's
base layers, whose spare cells carry it (Killarney-DMM back end, Spare cells),
and the RTL of the change is the patch in eco/.

The write is taken as every other write is. The data handshake captures
s_axi_wdata bits 3:0 and s_axi_wstrb[0] together (bits 2:0 were captured
before for LEVEL_LIMIT), and the write is done at the axi_clk edge at which
both the address and the data are held. Call that edge W. It is the edge after
the later of the two handshakes, and s_axi_bvalid is high from W on. When the
word address is 1 (byte address 0x04) and the captured wstrb[0] is high, a
clear request register on axi_clk is set at W and drops at the next axi_clk
edge. A write to 0x04 with wstrb[0] low sets no request. Either write answers
OKAY.

The sticky bits run on clk, which has twice the frequency of axi_clk and the
same source, so the request is high at two clk edges, W + 1 ns and W + 2 ns. A
clear that acted at both would take an event of the cycle before W + 1 ns back
out at W + 2 ns. A register on clk therefore samples the request, and the
clear acts only at the clk edge where the request is high and that register
is still low. That is the first clk edge after W (W + 1 ns, halfway through
the first axi_clk cycle in which s_axi_bvalid is high). Two writes are done at
least three axi_clk cycles apart, so the register is always low again when
the next request rises. The request crosses from axi_clk to clk as an ordinary
synchronous path with the 1 ns from W to W + 1 ns.

At the clear edge each sticky bit follows

    bit <= event | (bit & ~(clear & data))

where data is the captured wdata bit (2 for overflow seen, 3 for conservative
ray seen) and event is that bit's set condition in the same clk cycle. An event
in the cycle that ends at the clear edge therefore leaves the bit set, so no
event is lost. The clear register has no reset. During a core reset the bits
are held clear whatever the request does, and a request that is high when the
core reset ends acts, if its first clk edge has not passed, as in normal
operation. The AXI reset clears the request register. The outcomes at the
ports are in Killarney-DMM interface, Outcomes where requests meet.

RTL freeze
----------

The RTL was frozen for release 1.0. Its files had not changed since the first
full RTL at LANES = 2, and the first whole sign-off pass (the runs from trial
synthesis to the whole sign-off run, recorded in runs/) called for no RTL
change: every miss it found lay in the flow, the constraints or the sign-off
configuration.
From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message and in runs/.

The frozen RTL gives these figures (synthesis of run 003, repeated unchanged
by every later run; the outline is drawn by the flow's floorplan stage):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 59,487 cells, 8,166 um2 by cell footprint (7,975 um2 by Liberty area)
   * - macros (eight fakeram_256x64, two fakeram7_64x256)
     - 8,730 um2
   * - core area at 56% utilization
     - (8,166 + 8,730) / 0.56 = 30,171 um2
   * - core, aspect 1.4:1
     - 205.63 x 146.88 um (30,203 um2, 544 rows), aspect 1.400
   * - die, with 2.16 um for the pins on each side
     - 209.95 x 151.20 um (31,744 um2)

Release 1.1 changes the RTL once, for clock gating. The workload power of run
013 showed the sequencer's tag state and the response's stage of done tags on
the free-running clock while they load in under 10% of the cycles, so four
gates were added (busy_gate, root_gate, pending_gate and stage_gate in Resets
and clock gating). The outline of the freeze is kept. Synthesis of that RTL
(make synth at commit afb2f8a) gives 59,497 standard cells (10 more), 8,169.7
um2 by cell footprint (3.7 um2 more) and 87 clock gates in place of 83. The
cells and macros then fill (8,169.7 + 8,730) / 30,203 = 55.95% of the fixed
core, against 55.94% for release 1.0.

Release 1.2 keeps release 1.1's RTL in rtl/ for its base layers, which add
only spare cells. The one change of 1.2, STATUS bits 3:2 made
write-one-to-clear (Clearing the sticky bits), is the patch in eco/, applied
by make to a copy of the RTL and wired in metal from the spares. Synthesis of
the patched copy (make eco_synth) gives 59,334 standard cells, which serve
only equivalence: the layout keeps the base's cells.
