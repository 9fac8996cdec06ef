SRAM channel mouths
===================

With the trunks held to met3 and met4, run 7 left two gcell edges over on its
first and final global routes, both vertical, at the inner end of the channel
between ``u_mem_covariance`` and ``u_mem_fft_synthesis``::

   bbox = (1290.3000, 448.5000) - (1297.2000, 455.4000)   capacity:14 usage:14
   bbox = (1290.3000, 455.4000) - (1297.2000, 462.3000)   capacity:14 usage:15

The south row ends at y = 463.1 um, so both edges lie in the last 15 um of the
channel. The placer had filled the channel mouth with RLS logic, whose buses
cross there on their way into the central band together with the SRAMs' side
pins and a clock trunk.

A new stage between stitching and timing-driven placement puts a soft
placement blockage over the inner end of each of the six channels between two
SRAMs of a row. Only global placement honours it, so the SRAM pin drivers and
read registers placed earlier stay, and legalization may still use the sites.

=====  ==============  ==========  ============  ============  ============  =======  ========
run    blockage depth  overflow    setup ns      hold ns       hold ns       slew     clk_core
       um              edges       func, slow    func, fast    shift, fast   misses   skew ns
=====  ==============  ==========  ============  ============  ============  =======  ========
7      none            2           +1.105        +0.085        +0.124        0        0.290
8      150             0           +0.161        +0.080        +0.087        6        0.202
9      50              0           +0.999        +0.082        +0.101        0        0.222
=====  ==============  ==========  ============  ============  ============  =======  ========

At 150 um the logic pushed out of the channels crowded the central band
(tightest area 113% of what detailed routing can fill, against 105%), and the
synthesis FFT's twiddle and butterfly path lost 0.9 ns to longer wires, with
six pins on it over the slew limit. At 50 um the overflow is gone and timing is
as good as before. Run 9 keeps met2 at its 0.10 adjustment; without the
blockages the overflow went only when met2 kept back 0.05, which would have
hidden the crowding rather than removed it.

Detailed routing of run 9 closed with no marker, and ``make check-clock-layers``
passed (108 trunk nets, 754 met1 and met2 wires, none beyond pin access).
Run 9 is the database of the first whole sign-off run, ``first_signoff.rst``.
