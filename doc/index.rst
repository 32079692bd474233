Whimbrel-FCC
============

Whimbrel-FCC is a fast-convolution channelizer for IHP SG13G2. It takes a
complex ADC stream at 68.75 MS/s, splits it into 256 bins with an
overlapped FFT, weights, shifts and delays the bins of up to four carriers,
and rebuilds each carrier with a shared IFFT onto one AXI4-Stream output.

.. toctree::
   :maxdepth: 2

   architecture
   interface
   datapath
   units
   verification
   design_review
   integration
