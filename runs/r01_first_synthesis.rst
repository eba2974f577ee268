First synthesis and the refiner lane count
==================  ===============  ===============
figure              4 refiner lanes  2 refiner lanes
==================  ===============  ===============
cells (all)         78,911           72,028
logic cells         not counted      58,648
standard-cell area  10,032 um2       9,171.5 um2
macro area          4,634.8 um2      4,634.8 um2
==================  ===============  ===============

Logic cells leave out buffers, inverters and ties, and include 11,786 flops
and 12 clock gates. Synthesized alone, the refiner maps to about 16,400 cells
at 4 lanes and 10,300 at 2, and the record FIFO with the line buffers makes
most of the extractor's 14,900.

The plan sizes the block at about 50,000 cells and accepts 2 to 4 refiner
lanes, so ``REFINE_LANES`` is set to 2, the nearest to the plan. The
``workload`` run still measures 16,384 cycles per field at 2 lanes, and all
twelve bench runs pass.

The block is larger than planned because the plan's estimate left out the
80-record FIFO (3,920 flops) and counted the refiner lanes at 3,400 cells
each. The locked limit on synthesized cells is 150,000 (1.5 times 100,000),
so the size check is not at risk.
