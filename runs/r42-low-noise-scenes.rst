==============================================
R42 region cycles of low-noise scenes
==============================================

1. Run
======

R42 measures the region cycles of low-noise scenes without saturated parts
on the RTL of commit 4915f37, whose schedule is that of release 1.2. The
command was ``python3 tests/scene_cycles.py --work <folder>``, which builds
the bench with Verilator for four and for two walkers and runs the
workload run on eight scenes generated from seeds 1 to 8. Each scene is
cut into 18 regions and streamed with the input always offered and the
DMA always ready, at 120 MHz.

Every scene has a background shaded linearly by up to 40 grey levels
across and 30 down, 6 to 15 flat rectangles or ellipses 8 to 86 pixels
wide and 8 to 56 high at levels 20 to 239, and Gaussian noise of sigma 1,
rounded to whole grey levels. No pixel reaches 0 or 255. The Sobel filter
scaled by 1/4 and the cut into regions are those of the test cases.

2. Results
==========

The following table gives the mean region cycles of the workload run and
the reference model's descent passes for each scene. Every label of every
region equalled the reference model's, and the only failure of each run
was the comparison with recorded cycles, which these scenes do not have.

.. list-table:: Region cycles and passes, low-noise scenes without saturated parts
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - Four walkers
     - Two walkers
     - Passes a region
   * - 1
     - 2,497
     - 2,760
     - 3 to 5
   * - 2
     - 2,502
     - 2,734
     - 3 to 6
   * - 3
     - 2,583
     - 2,829
     - 3 to 5
   * - 4
     - 2,612
     - 2,843
     - 3 to 7
   * - 5
     - 2,636
     - 2,877
     - 3 to 7
   * - 6
     - 2,576
     - 2,799
     - 3 to 7
   * - 7
     - 2,584
     - 2,831
     - 3 to 8
   * - 8
     - 2,460
     - 2,731
     - 3 to 5

The same bench, built for four walkers, gave 3,062 cycles a region on the
low-noise case of the test cases, whose scene has parts at the black and
the white level, as the specification records for that case. On a copy of
scene 1 whose expected labels had one bit changed in region 5, the script
stopped with the bench's label mismatch at that beat.

3. Conclusion
=============

Low-noise scenes without saturated parts take 2,460 to 2,636 cycles a
region with four walkers. They miss the target of 2,400 cycles on the
testbench images and meet the camera's 2,976. They are faster than the
scenes with saturated parts, where the clipped noise leaves plateaus of
gradient 0 that need up to 12 passes.
