Memory plan
===========

Avignon-AEC holds its arrays in ten SRAM macros of the IHP SG13G2 memory release. The
release withdraws the single-port 512x64 shape, so the above-row motion store, planned
as one 512x64 macro per reference list, is built from four 512x32 single-port macros.
The set-up step of the build copies the kit's memory list without that shape, and the
build stops on any reference to it.

Arrays and macros
-----------------

.. list-table::
   :header-rows: 1
   :widths: 17 30 6 24 23

   * - Array
     - Macro
     - Count
     - Instance
     - Organization
   * - Bitstream buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - ``u_stream_buffer.u_buffer``
     - 512 words of 32 bits (2 KB), port A writes, port B reads
   * - Context bank 0
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - ``u_context_unit.g_bank[0].u_bank``
     - 252 slice contexts, port A writes every update, port B reads the candidate for
       bin value 0
   * - Context bank 1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - ``u_context_unit.g_bank[1].u_bank``
     - replica of bank 0, port B reads the candidate for bin value 1
   * - Above-row CU store
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - ``u_syntax_parser.u_store.u_store``
     - one 32-bit entry per 8-pixel column, 240 used at 1920 pixels
   * - Command FIFO, low
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - ``u_command_queue.u_low``
     - bits 31:0 of 256 commands
   * - Command FIFO, high
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - ``u_command_queue.u_high``
     - bits 63:32 of 256 commands
   * - Motion L0, vectors
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - ``u_motion_predictor.u_line_store.u_vector0``
     - list 0 vector word, one entry per 4-pixel column, 480 used
   * - Motion L0, attributes
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - ``u_motion_predictor.u_line_store.u_attribute0``
     - list 0 reference index and flags
   * - Motion L1, vectors
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - ``u_motion_predictor.u_line_store.u_vector1``
     - list 1 vector word
   * - Motion L1, attributes
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - ``u_motion_predictor.u_line_store.u_attribute1``
     - list 1 reference index and flags

The two words of a motion entry sit at the same address in the vector and attribute
macros of their list, so one access reads the whole 64-bit entry and no bank select
lies ahead of the scaling units. The pair keeps the depth and addressing of the
withdrawn 512x64 macro. Four 512x32 macros take 0.32 mm2 against 0.37 mm2 for four
256x64, and each is 417 um wide against 784 um, which lets the motion pairs sandwich
the predictor in the floorplan.

Every macro is wrapped, and the macro itself is ``u_macro`` inside the instance of the
table. The wrapper ties the BIST inputs inactive, the bit masks to all ones, and
``A_DLY`` and ``B_DLY`` to 1. Macro contents are not reset. The contexts are
initialized at every slice start through their valid bits, and the stores are written
before they are read in every picture.

Latencies
---------

The rebanked motion store adds no cycle to the command path, so both bounds are those
of the 512x64 plan. The measured figures are those of the final whole sign-off run,
from the top-level testbench's ``workload`` run at ``MV_SCALERS`` = 4 with the
behavioural SRAM models of the PDK, run route_06.

==========================================  =====  ==============  =========
Figure                                      Bound  Design target   Final run
==========================================  =====  ==============  =========
Command latency (counted cycles)            13     11              11
Bin latency to an idle decoder (cycles)     5      4               5
==========================================  =====  ==============  =========

Both figures are within their bounds. The command latency is two cycles inside its
bound and meets the design target. The bin latency equals its bound. It was 4 for
1,271 of the 1,333 requests of the run and 5 for the other 62, so the design target of
4 is missed. The command latency is ``PERF_CMD_LAT_MAX`` read over AXI. How both are
counted is given in Avignon-AEC interface, Latency and throughput.
