Interface of the inverse transform partition
============================================

The partition ``avs2_inverse_transform`` takes dequantized AVS2 coefficients on a 64-bit valid/ready port and returns residual samples on a 44-bit valid/ready port. Every port is sampled or launched on the rising edge of ``core_clk``. This page gives what you see at the ports, exactly enough to build a model or a testbench from it. The arithmetic is the standard's inverse transform, summarized in `Arithmetic`_ from GB/T 33475.2 (Information technology, Advanced coding of audio and video, Part 2: Video).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     - the only clock, 943 ps in operation, 10 ns during scan shift
   * - ``core_rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``coeff_valid``
     - in
     - 1
     - west
     - a coefficient-port beat is offered
   * - ``coeff_data``
     - in
     - 64
     - west
     - the beat
   * - ``coeff_ready``
     - out
     - 1
     - west
     - the partition takes the beat at the next edge
   * - ``residual_valid``
     - out
     - 1
     - east
     - a residual beat is offered
   * - ``residual_data``
     - out
     - 44
     - east
     - four signed 11-bit residual samples
   * - ``residual_ready``
     - in
     - 1
     - east
     - the receiver takes the beat at the next edge
   * - ``status_idle``
     - out
     - 1
     - north
     - no block is held anywhere in the partition
   * - ``status_error``
     - out
     - 1
     - north
     - an illegal leading beat was seen since reset or the last recovery packet
   * - ``scan_enable``
     - in
     - 1
     - south
     - scan shift, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

A beat is transferred at a rising edge that samples both valid and ready high. A valid beat stays offered with its data unchanged until it is transferred, on both ports. The partition never withdraws ``residual_valid`` or changes ``residual_data`` while the beat waits, and you must do the same on the coefficient port. Either ready may rise and fall at any time. Every output comes straight from a register, except ``residual_data``, which is a 2:1 selection between two registers.

Coefficient port
----------------

The coefficient port carries a sequence of leading beats, each followed by the coefficient beats that it announces. Bits 63 to 60 of a leading beat give its kind. A coefficient beat has no kind field, because the partition counts the coefficient beats of each block from its header.

.. list-table:: Kinds of leading beat
   :header-rows: 1

   * - Bits 63:60
     - Kind
   * - ``0x1``
     - configuration packet
   * - ``0x2``
     - block header
   * - every other code
     - illegal (``0x0`` and ``0xF`` are never assigned, so that a coefficient beat read out of step is most likely rejected)

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat. It sets the configuration of every block whose header follows it. Blocks whose headers came earlier keep the configuration that they were accepted with, however far they have gone through the partition.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
     - After reset
   * - 63:60
     - kind
     - ``0x1``
     -
   * - 59
     - ``clear_error``
     - 1 ends the error state (see `Errors`_)
     -
   * - 58:6
     - reserved
     - 0
     -
   * - 5
     - ``bypass``
     - 1 passes coefficients to the residual port without arithmetic
     - 0
   * - 4
     - ``clip``
     - 1 clips the second pass as the standard does, 0 clips it to the port's width
     - 1
   * - 3:0
     - ``bit_depth``
     - 8 or 10
     - 8

A reset returns the configuration to the values above. After a reset you must send a configuration packet before the first header whenever you need other values.

Block header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 63:60
     - kind
     - ``0x2``
   * - 59:14
     - reserved
     - 0
   * - 13:12
     - ``direction``
     - secondary transform: 0 none, 1 vertical, 2 horizontal, 3 both
   * - 11:6
     - ``intra_mode``
     - 0 to 32, the intra luma prediction mode (0 for other blocks)
   * - 5
     - ``luma``
     - 1 for a luma block
   * - 4
     - ``intra``
     - 1 for an intra block
   * - 3:0
     - ``shape``
     - the code from the table of shapes

Shapes are written width by height, in samples. A logical-transform shape carries only its low band, whose coefficient array is half the block in each direction.

.. list-table:: Shapes
   :header-rows: 1

   * - Code
     - Shape
     - Coefficient array
     - Coefficient beats
     - Residual beats
     - Path
   * - 0
     - 4x4
     - 4x4
     - 4
     - 4
     - 4x4 path
   * - 1
     - 8x8
     - 8x8
     - 16
     - 16
     - main
   * - 2
     - 16x16
     - 16x16
     - 64
     - 64
     - main
   * - 3
     - 32x32
     - 32x32
     - 256
     - 256
     - main
   * - 4
     - 64x64
     - 32x32
     - 256
     - 1024
     - main, wavelet
   * - 5
     - 4x16
     - 4x16
     - 16
     - 16
     - main
   * - 6
     - 16x4
     - 16x4
     - 16
     - 16
     - main
   * - 7
     - 8x32
     - 8x32
     - 64
     - 64
     - main
   * - 8
     - 32x8
     - 32x8
     - 64
     - 64
     - main
   * - 9
     - 64x16
     - 32x8
     - 64
     - 256
     - main, wavelet
   * - 10
     - 16x64
     - 8x32
     - 64
     - 256
     - main, wavelet

The ``direction`` field is legal only on an intra luma block. On every shape other than 4x4 it selects the passes of the secondary transform, applied to the top-left 4x4 coefficients. On a 4x4 block every value other than none selects the standard's secondary 4x4 kernel in both passes in place of the 4-point DCT, so you send none exactly when the standard applies the DCT to the block. The ``intra_mode`` field is checked for range and has no other effect, because the direction already carries what the standard derives from the mode and the neighbours' availability.

Coefficient order
~~~~~~~~~~~~~~~~~

A coefficient beat carries four signed 16-bit coefficients of one column, from four consecutive rows. Bits 15:0 hold the top one (row ``4s``), bits 31:16 row ``4s+1``, bits 47:32 row ``4s+2`` and bits 63:48 row ``4s+3``. Column ``x`` and row ``y`` index the coefficient array, with (0, 0) the DC coefficient. For an array of ``w`` columns and ``h`` rows, the beats follow in this order:

1. Four beats with rows 0 to 3 of columns 0, 1, 2 and 3.
2. For columns 0, 1, 2 and 3 in turn, rows 4 to ``h-1``, four rows a beat from the top.
3. For columns 4 to ``w-1`` in turn, the whole column, four rows a beat from the top.

For a 16x4 block (``h`` = 4) the second group is empty. A block has exactly ``w*h/4`` coefficient beats, and the next leading beat follows the last of them.

Errors
~~~~~~

A leading beat is illegal when its kind is unknown, a reserved bit is set, a configuration packet gives a bit depth other than 8 or 10, or a header gives a shape code above 10, an intra mode above 32, or a direction other than none on a block that is not intra luma. The illegal beat and every beat transferred after it are taken with ``coeff_ready`` high and discarded, so that the sender never hangs. Blocks accepted before the illegal beat still finish and leave in order. The discarding lasts until a recovery packet, as described below, or a reset.

The error window is counted in beats at the port, not by the level of ``status_error``. Count as edge ``k`` the edge that transfers the illegal beat. ``status_error`` rises after the first edge after ``k`` that samples ``coeff_ready`` high. This is edge ``k+1`` exactly when no earlier beat waits in the partition's intake. An earlier beat waits there only while its path is stalled, and it then holds ``coeff_ready`` low, so the rise comes one edge after ``coeff_ready`` is high again. From the rise on, ``coeff_ready`` stays high until the window ends or a reset. Call the edge after which ``status_error`` is first high edge ``e``.

Recovery
^^^^^^^^

A recovery packet is a legal configuration packet with ``clear_error`` set. A beat is tested as a recovery packet only when it is transferred at edge ``e+2`` or later, that is, when both the edge that transfers it and the edge before sample ``status_error`` high. Beats transferred at edges ``k+1`` to ``e+1`` are discarded untested, whatever they hold, because a sender with registered logic offered them before it could see ``status_error``. The first beat that passes the test is the recovery packet. It is the last beat of the window, and it is discarded like the others except that its bit depth, ``clip`` and ``bypass`` apply to every block whose header follows. If the recovery packet is transferred at edge ``r``, ``status_error`` falls after edge ``r+1``. The beat after the recovery packet is a leading beat, and it can be transferred at edge ``r+1``. Every block accepted after the recovery leaves after every block accepted before the illegal beat.

After you sample ``status_error`` high, offer no beat other than the recovery packet until the recovery packet has been transferred. A registered sender that samples ``status_error`` high at edge ``e+1`` can offer the recovery packet for edge ``e+2``. A sender that breaks this rule and goes on with a block's coefficient beats can have one of them taken as the recovery packet, because a coefficient beat with 6144 in row ``4s+3``, 0 in rows ``4s+1`` and ``4s+2``, and 8, 10, 24, 26, 40, 42, 56 or 58 in row ``4s`` has exactly a recovery packet's bits. The partition then reads the next beat as a leading beat.

A configuration packet with ``clear_error`` set and no error in progress is an ordinary configuration packet. A reset in the error state ends it, and the configuration returns to its reset values. A reset wins over a recovery packet: a recovery packet transferred at the edge that first samples ``core_rst_n`` low is discarded with the reset, like any beat at that edge. Rates, latencies and the 18-cycle bound of the intra luma 4x4 block with the secondary transform are the same after a recovery as after a reset.

Residual port
-------------

Residuals leave in the order in which the blocks' headers arrived, a block at a time with no sideband. A block leaves in raster order, the top row first, four samples a beat from the left. Bits 10:0 of a beat hold the leftmost sample (column ``4t``), bits 21:11 column ``4t+1``, bits 32:22 column ``4t+2`` and bits 43:33 column ``4t+3``. Each sample is signed and sign-extended to 11 bits. The receiver counts the beats of each block from the shapes that it sent, as the table of shapes gives them.

Bypass
~~~~~~

A block accepted with ``bypass`` set goes through the same path as any other block of its shape, and leaves with its shape's full count of residual beats in raster order. Its sample at column ``x`` and row ``y`` is the coefficient at column ``x`` and row ``y``, saturated to 11 bits (a coefficient above 1023 leaves as 1023 and one below -1024 as -1024). On a logical-transform shape, every sample outside the low band (``x`` at least ``w`` or ``y`` at least ``h``) is 0. A bypassed block skips the secondary transform, and ``direction`` is still checked. Bypassed blocks have no rate target.

Ordering and shared resources
-----------------------------

Blocks never overtake each other. The cases where requests meet on one resource resolve as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A configuration packet arrives while earlier blocks are in flight
     - It is taken without delay. Earlier blocks finish with their own configuration, and the new one applies from the next header.
   * - Both halves of the transpose memory are full
     - The first pass stalls at its first write of the next block, and the coefficient port stops taking beats once the line buffer is full. No data is lost.
   * - An intra luma 4x4 block with a secondary direction follows blocks of the main path
     - Its header is taken, and then ``coeff_ready`` stays low until the last residual beat of every earlier main-path block has been transferred. Its coefficient beats are then taken, and its last residual beat leaves at most 18 cycles after its last coefficient beat when ``residual_ready`` stays high from that beat to its last residual beat.
   * - An intra luma 4x4 block with a secondary direction follows 4x4 blocks whose residual beats wait, because ``residual_ready`` was low
     - Its header and up to two of its coefficient beats are taken, and then ``coeff_ready`` stays low until at most 12 residual beats of earlier blocks wait in the partition. The same 18-cycle bound then holds.
   * - Any other 4x4 block follows blocks of the main path
     - It is taken at once and waits inside the 4x4 path. When that path is full, ``coeff_ready`` falls until the main path has drained ahead of it.
   * - A leading beat of any kind follows a 4x16 or 16x4 block
     - It waits only while the intake holds beats of the block ahead, and never for earlier blocks to finish.
   * - ``residual_ready`` stays low
     - The output fills, then the engines stall, then ``coeff_ready`` falls. Nothing is lost, and every engine resumes where it stopped.
   * - An illegal beat is followed at once by a legal header
     - The header is discarded, though ``status_error`` is still low at the edge that transfers it, because the error window is counted in beats. A model expects no residual beats for it.
   * - An illegal beat is followed at once by a recovery packet
     - The packet is discarded untested, because it is transferred before edge ``e+2``, and ``status_error`` stays high. You must send the recovery packet again after you have sampled ``status_error`` high.

The hold of the intra luma 4x4 block with the secondary transform costs the sender the time that the main path needs to drain. Behind a 32x32 block with ``residual_ready`` high, its coefficient beats wait about one block time of the second pass plus the output pipeline, measured by the testbench's workload run.

Status
------

``status_idle`` is high when the partition holds no block and no beat anywhere, and no residual beat waits. It falls after every edge that transfers a beat on the coefficient port, including a configuration packet, and rises again within 2 cycles of the last transfer on either port once no block is held. ``status_error`` is described under `Errors`_.

Reset
-----

``core_rst_n`` is synchronous and active low. Outputs are undefined until the first edge that samples ``core_rst_n`` low. Count as edge 0 the first rising edge of ``core_clk`` that samples it high after it was low.

.. list-table::
   :header-rows: 1

   * - Output
     - While and after reset
   * - ``coeff_ready``, ``residual_valid``, ``status_idle``, ``status_error``
     - low after every edge that samples ``core_rst_n`` low, taken straight from the port
   * - ``coeff_ready``, ``status_idle``
     - rise after edge 4, so that the first beat can be transferred at edge 5
   * - ``residual_valid``, ``status_error``
     - stay low until a block or an illegal beat makes them rise

A reset drops every block in flight and every partial block at both ports, and returns the configuration to its reset values. A coefficient beat transferred at the edge that first samples ``core_rst_n`` low was offered while ``coeff_ready`` was still high, so it counts as transferred, and it is discarded with the rest of its block. A residual beat transferred at that edge has left the partition. The sender and the receiver must therefore be reset with the partition, or restart at a leading beat and resynchronize their beat count. The first beat after a reset must be a leading beat.

Arithmetic
----------

Each pass multiplies a line by the transpose of the standard's integer DCT matrix of the line's length, ``out[n] = sum over k of T[k][n] * in[k]``, then adds the rounding offset ``2^(shift-1)``, shifts right arithmetically by ``shift`` and clips to a signed width. The first pass runs down the columns of the coefficient array and the second along its rows.

.. list-table:: Shifts and clips (GB/T 33475.2, the inverse transform process)
   :header-rows: 1

   * - Blocks
     - First pass
     - Second pass
   * - every shape other than those below
     - shift 5, clip to 16 bits
     - shift ``20 - bit_depth``, clip to ``bit_depth + 1`` bits
   * - logical-transform shapes, on the low band
     - shift 5, clip to 16 bits
     - shift ``19 - bit_depth``, clip to ``bit_depth + 2`` bits
   * - intra luma 4x4 with the secondary kernel
     - shift 5, clip to 16 bits
     - shift ``22 - bit_depth``, clip to ``bit_depth + 1`` bits

With ``clip`` at 0, the second pass clips to 11 bits (12 on the low band) whatever the bit depth.

Each row ``k`` of an ``N``-point matrix ``T_N`` is the basis function of frequency ``k``, and row 0 is 32 in every column. A smaller matrix is the even rows of the next larger one, ``T_2N[2k][n] = T_N[k][n]`` for ``n`` below ``N``, and an even row mirrors with its sign kept, ``T_2N[2k][2N-1-n] = T_2N[2k][n]``, as "Design of Unified Inverse Transformer for HEVC and VP9", Section II, shows for the same structure. So only the odd rows of each size are new, and an odd row mirrors with its sign inverted, ``T[k][N-1-n] = -T[k][n]``. The odd rows of the 32-point matrix are, for column ``n`` from 0 to 15:

.. code-block:: text

   k=1   45 45 44 43 41 39 36 34 30 27 23 19 15 11  7  2
   k=3   45 41 34 23 11 -2 -15 -27 -36 -43 -45 -44 -39 -30 -19 -7
   k=5   44 34 15 -7 -27 -41 -45 -39 -23 -2 19 36 45 43 30 11
   k=7   43 23 -7 -34 -45 -36 -11 19 41 44 27 -2 -30 -45 -39 -15
   k=9   41 11 -27 -45 -30 7 39 43 15 -23 -45 -34 2 36 44 19
   k=11  39 -2 -41 -36 7 43 34 -11 -44 -30 15 45 27 -19 -45 -23
   k=13  36 -15 -45 -11 39 34 -19 -45 -7 41 30 -23 -44 -2 43 27
   k=15  34 -27 -39 19 43 -11 -45 2 45 7 -44 -15 41 23 -36 -30
   k=17  30 -36 -23 41 15 -44 -7 45 -2 -45 11 43 -19 -39 27 34
   k=19  27 -43 -2 44 -23 -30 41 7 -45 19 34 -39 -11 45 -15 -36
   k=21  23 -45 19 27 -45 15 30 -44 11 34 -43 7 36 -41 2 39
   k=23  19 -44 36 -2 -34 45 -23 -15 43 -39 7 30 -45 27 11 -41
   k=25  15 -39 45 -30 2 27 -44 41 -19 -11 36 -45 34 -7 -23 43
   k=27  11 -30 43 -45 36 -19 -2 23 -39 45 -41 27 -7 -15 34 -44
   k=29  7 -19 30 -39 44 -45 43 -36 27 -15 2 11 -23 34 -41 45
   k=31  2 -7 11 -15 19 -23 27 -30 34 -36 39 -41 43 -44 45 -45

The odd rows of the 16-point matrix, for column ``n`` from 0 to 7:

.. code-block:: text

   k=1   45 43 40 35 29 21 13  4
   k=3   43 29  4 -21 -40 -45 -35 -13
   k=5   40  4 -35 -43 -13 29 45 21
   k=7   35 -21 -43  4 45 13 -40 -29
   k=9   29 -40 -13 45 -4 -43 21 35
   k=11  21 -45 29 13 -43 35  4 -40
   k=13  13 -35 45 -40 21  4 -29 43
   k=15   4 -13 21 -29 35 -40 43 -45

The odd rows of the 8-point matrix, for column ``n`` from 0 to 3, and of the 4-point matrix, for columns 0 and 1:

.. code-block:: text

   8-point k=1   44 38 25  9
   8-point k=3   38 -9 -44 -25
   8-point k=5   25 -44  9 38
   8-point k=7    9 -25 38 -44
   4-point k=1   42 17
   4-point k=3   17 -42

Row 2 of the 4-point matrix is 32, -32, -32, 32.

Secondary transform
~~~~~~~~~~~~~~~~~~~

On an intra luma block other than 4x4 with a direction, the top-left 4x4 coefficients ``C`` are transformed before the first pass with the kernel ``S`` below (GB/T 33475.2, the secondary transform). The horizontal step comes first, ``C[y][x] = clip16((sum over k of S[k][x] * C[y][k] + 64) >> 7)`` for each row ``y``, when the direction is horizontal or both. The vertical step follows, ``C[y][x] = clip16((sum over k of S[k][y] * C[k][x] + 64) >> 7)`` for each column ``x``, when the direction is vertical or both.

.. code-block:: text

   S =  123  -35   -8   -3
        -32 -120   30   10
         14   25  123  -22
          8   13   19  126

An intra luma 4x4 block with a direction uses the kernel ``K`` below in place of the 4-point DCT in both passes, with the shifts of the table above.

.. code-block:: text

   K =   34   58   72   81
         77   69   -7  -75
         79  -33  -75   58
         55  -84   73  -28

Logical transform
~~~~~~~~~~~~~~~~~

A 64x64, 64x16 or 16x64 block is rebuilt from its low band ``L`` of ``w`` columns and ``h`` rows, the output of the second pass, by one level of integer wavelet synthesis (GB/T 33475.2, the logical transform). The vertical step gives ``2h`` rows of ``w`` samples: ``V[2y][x] = L[y][x] >> 1`` and ``V[2y+1][x] = (V[2y][x] + V[2y+2][x]) >> 1``, with ``V[2h][x] = V[2h-2][x]``. The horizontal step gives the block: ``F[r][2x] = V[r][x]`` and ``F[r][2x+1] = (F[r][2x] + F[r][2x+2]) >> 1``, with ``F[r][2w] = F[r][2w-2]``. Every shift is arithmetic, and the result always fits 11 signed bits.
