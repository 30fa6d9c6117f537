==========================================
Slice first synthesis at eight data banks
==========================================

We synthesized the slice at its full size with ``NUM_BANKS = 8`` to have the cell count for the
bank decision. The flow was ``make slice-synth`` (Yosys through the slice flow, slow corner,
LVT, RVT and SLVT, ``DFFHQx4`` barred, no adder map, ``-noabc``), on the RTL of the working tree
at 17:04.

.. code-block:: text

   26735 1.52E+04 cells
    4609 1.34E+03   DFFHQNx1_ASAP7_75t_L
      35    9.185   ICGx1_ASAP7_75t_R
       1  343.985   fakeram7_256x32
       8  1.1E+04   fakeram_256x128
       2  550.376   fakeregfile_128x64
   Chip area for module '\phb_slice': 15242.735620

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - of which SRAMs
     - flops
     - clock gates
     - area (um2)
     - SLVT share
     - estimate
   * - ``phb_slice``, ``NUM_BANKS = 8``
     - 26,735
     - 11
     - 4,609
     - 35
     - 15,243 (12,149 in SRAMs)
     - 11.5%
     - 24,000
   * - ``lilypad_phb``
     - 34,047
     - 4 (and 4 slice blocks)
     - 
     - 
     - 
     - 
     - 15,000

The top's figure is read from the top flow's synthesis report of 17:50, with the slices as
black boxes. It was not produced by this run.

The slice comes out 11% above its estimate of 24,000 cells at eight banks. The placed area
fits the planned outline: the floorplan step sized the core to 173.8 x 168.5 um at 54.1%
(die 178.1 x 172.8 um). ``NUM_BANKS = 4`` was not synthesized, so the comparison between the
two supported values is still open.
