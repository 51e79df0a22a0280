Scrubbird-RAST specification
============================

Scrubbird-RAST composites depth-ordered Gaussian splats into 16x16-pixel
tiles for one eye of a headset SoC. The sort engine to the west sends
Gaussian records and per-tile index lists over a 128-bit credit link. The top
level stores them, gives each tile to one of four identical render engines and
returns finished pixels to the south as RGBA8 beats, eight pixels a cycle.
The block is built in ASAP7 and runs at 1.06 GHz at the slow corner (SS,
0.63 V, 100 C). Ports and registers are specified in the interface document.

The compositing rule is that of 3D Gaussian Splatting as restated in
"SLGS: Structure-Aware Scanline Renderer for 3D Gaussian Splatting"
(section 2, Preliminaries), with the 1/255 alpha floor, the 0.99 clamp and the
transmittance cutoff of 1e-4, and a pixel that the cutoff finishes is masked
from later Gaussians (section 4). Subtile bitmaps follow "GSCore: Efficient
Radiance Field Rendering via Architectural Support for 3D Gaussian Splatting"
(subtile skipping). For a pixel with Gaussians i = 1, 2, ... in depth order:

.. math::

   \alpha_i = \min(0.99,\ o_i e^{-q_i/2}),\quad
   q_i = a\,\Delta x^2 + 2b\,\Delta x\Delta y + c\,\Delta y^2

.. math::

   C \leftarrow C + T\alpha_i c_i,\quad T \leftarrow T(1-\alpha_i)

A Gaussian with alpha below 1/255 is skipped. If T(1 - alpha) would fall
below 1e-4, the pixel is marked done and neither C nor T changes.

Numerics
--------

The datapath is integer arithmetic. Every step below is exact as written:
``>>`` is a shift toward minus infinity, ``sat(x, lo, hi)`` clamps, and
products are formed at full width. The reference model follows these steps
one for one and matches the RTL bit for bit.

Record fields
~~~~~~~~~~~~~

Centers are unsigned 12.4 codes with a bias of 1,024 px, so code ``cx``
stands for ``cx/16 - 1024`` px and covers -1,024 to 3,071.9375 px. The pixel
at absolute position (X, Y), 0 to 2,047, has its center at code
``(X + 1024) * 16``, so pixel centers lie on whole pixel coordinates as in the
3DGS renderer. Opacity is ``op/255``. Colors are 8-bit.

Conic to fixed point
~~~~~~~~~~~~~~~~~~~~

Each FP16 conic value h (sign s, exponent e, fraction f) becomes a signed
Q4.20 integer (value times 2^20):

* e = 0: magnitude ``f >> 4``;
* 1 <= e <= 30: with ``m = 1024 + f``, magnitude ``m << (e - 5)`` for e >= 5,
  else ``m >> (5 - e)``;
* e = 31 (infinity, NaN): magnitude ``2^24 - 1``;
* magnitude clamped to ``2^24 - 1`` (values of 16 and above saturate);
* the sign applied last, so rounding is toward zero.

This gives A, B and C. The 3DGS renderer dilates every projected covariance
by 0.3 px^2, so conic entries stay below 3.4 and the clamp is not reached in
practice.

Setup of a Gaussian
~~~~~~~~~~~~~~~~~~~

The quadratic form is rewritten as a completed square, so that no two large
terms cancel:

.. math::

   q = a\,(\Delta x + k\,\Delta y)^2 + d\,\Delta y^2,\quad k = b/a,\quad d = c - b^2/a

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - format
   * - K
     - ``sat(trunc((B << 14) / A), -(2^20 - 1), 2^20 - 1)``, truncating toward
       zero
     - signed, Q6.14, 21 bits
   * - D
     - ``C - ((B * K) >> 14)``
     - signed, Q4.20
   * - SA
     - ``isqrt(A << 12)``
     - unsigned, Q2.16, 18 bits
   * - SD
     - ``isqrt(D << 12)``
     - unsigned, Q2.16, 18 bits

``isqrt`` is the floor of the square root. A Gaussian with A <= 0, C <= 0 or
D <= 0 is not positive definite and is culled: it blends no pixel, and its
credit is returned as for any other record. D can fall to nearly -2^30, so
its sign is taken at 31 bits before it is narrowed to Q4.20.

Falloff and alpha
~~~~~~~~~~~~~~~~~

For a pixel center code (px, py) and a Gaussian center (cx, cy):

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - offsets
     - ``dx = sat(px - cx, -32767, 32767)``, ``dy = sat(py - cy, -32767, 32767)``
       (Q.4 px)
   * - sheared offset
     - ``u = sat((dx << 4) + ((K * dy) >> 10), -(2^19 - 1), 2^19 - 1)`` (Q.8 px)
   * - scaled terms
     - ``v = min(16383, (SA * |u|) >> 12)``, ``w = min(16383, (SD * |dy|) >> 8)``
       (Q2.12)
   * - quadratic
     - ``q = (v*v + w*w) >> 14`` (Q.10, 0 to 32,764)
   * - base-2 exponent
     - ``z = (q * 2955) >> 10`` (Q.12; 2955/4096 is log2(e)/2), ``n = z >> 12``,
       ``f = (z >> 4) & 255``
   * - exponential
     - ``g = EXP2[f] >> n`` for n < 16, else 0 (Q0.16)
   * - alpha
     - ``alpha = min(64880, (op * 257 * g) >> 16)`` (Q0.16)

``EXP2[f] = min(65535, floor(65536 * 2^(-f/256) + 0.5))`` is a 256-entry table
of 16-bit values. 257/65536 stands for 1/255, and 64,880 is 0.99 in Q0.16. A
pixel with ``alpha < 257`` (the 1/255 floor) is not blended. Alpha never
rises with q, so for every opacity code from 2 up there is a largest q,
QMAX[op], at which a pixel is still blended. Codes 0 and 1 never reach the
floor, and their QMAX is 0. The coverage unit uses that table.

Blend and cutoff
~~~~~~~~~~~~~~~~

An accumulator word holds T in ``[15:0]`` and the color sums R, G and B in
``[31:16]``, ``[47:32]`` and ``[63:48]``. T is Q0.16 with 65,535 standing for
1. Color sums are in units of 1/256 of a color level.

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - start
     - a pixel not yet touched in the tile reads as T = 65535, R = G = B = 0
   * - transmittance
     - ``T1 = (T * (65536 - alpha)) >> 16``
   * - cutoff
     - if ``T1 <= 6`` (below 1e-4), the pixel is marked done and the word is
       not written
   * - weight
     - ``wt = (T * alpha) >> 16``
   * - color
     - ``R = min(65535, R + ((wt * red) >> 8))``, likewise G and B
   * - write
     - T = T1 and the colors, and the pixel is marked touched

A done pixel takes no further Gaussian in that tile.

Pixel output
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - definition
   * - red, green, blue
     - ``min(255, (R + 128) >> 8)``
   * - alpha
     - ``((65535 - T) * 255 + 32768) >> 16``

An untouched pixel leaves as 0, 0, 0, 0.

Error against the floating-point rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model evaluates both this arithmetic and the floating-point
rule in double precision on the test cases and reports the largest
difference per channel, in 8-bit levels. The figure is kept in the model's
report with the case set that produced it.
