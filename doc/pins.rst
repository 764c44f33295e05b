.. ==============================================================================
.. pins.rst: generated file, written by scripts/pin_table.py
.. ==============================================================================
.. Read from fanbeam.lef. Changes belong in the generator.

.. table:: North edge, position along x, west to east

   ====================  =========  ======  ====  ====================  ==========
   Pin                   Direction  Layer   Pins  Position (um)         Width (um)
   ====================  =========  ======  ====  ====================  ==========
   ``ahb_hrdata[31:0]``  output     Metal2  32    1192.800 to 1265.760  0.200
   ``ahb_hwdata[31:0]``  input      Metal2  32    1194.720 to 1279.200  0.200
   ``ahb_hwrite``        input      Metal2  1     1196.640              0.200
   ``ahb_haddr[15:0]``   input      Metal2  16    1201.440 to 1278.240  0.200
   ``ahb_htrans[1:0]``   input      Metal2  2     1205.280 to 1743.840  0.200
   ``ahb_hsize[2:0]``    input      Metal2  3     1222.560 to 1250.400  0.200
   ``ahb_hready``        input      Metal2  1     1224.480              0.200
   ``ahb_hsel``          input      Metal2  1     1252.320              0.200
   ``ahb_hresp``         output     Metal2  1     1254.240              0.200
   ``hclk``              input      Metal2  1     1260.000              0.200
   ``hresetn``           input      Metal2  1     1264.800              0.200
   ``ahb_hreadyout``     output     Metal2  1     1267.680              0.200
   ``ahb_hprot[3:0]``    input      Metal2  4     1744.800 to 1747.680  0.200
   ``ahb_hburst[2:0]``   input      Metal2  3     1748.640 to 1750.560  0.200
   ====================  =========  ======  ====  ====================  ==========

.. table:: East edge, position along y, south to north

   ==================  =========  ======  ====  ==================  ==========
   Pin                 Direction  Layer   Pins  Position (um)       Width (um)
   ==================  =========  ======  ====  ==================  ==========
   ``res_data[63:0]``  output     Metal3  64    796.740 to 851.340  0.200
   ``res_ready``       input      Metal3  1     809.340             0.200
   ``res_valid``       output     Metal3  1     845.460             0.200
   ==================  =========  ======  ====  ==================  ==========

.. table:: South edge, position along x, west to east

   =================  =========  ======  ====  ====================  ==========
   Pin                Direction  Layer   Pins  Position (um)         Width (um)
   =================  =========  ======  ====  ====================  ==========
   ``clk``            input      Metal2  1     1130.400              0.200
   ``scan_in[7:0]``   input      Metal2  8     1131.360 to 1138.080  0.200
   ``rst_n``          input      Metal2  1     1231.200              0.200
   ``scan_out[7:0]``  output     Metal2  8     1232.160 to 1240.800  0.200
   ``test_mode``      input      Metal2  1     1234.080              0.200
   ``scan_en``        input      Metal2  1     1238.880              0.200
   =================  =========  ======  ====  ====================  ==========

.. table:: West edge, position along y, south to north

   =====================  =========  ======  ====  ==================  ==========
   Pin                    Direction  Layer   Pins  Position (um)       Width (um)
   =====================  =========  ======  ====  ==================  ==========
   ``proj_channel[8:0]``  input      Metal3  9     670.740 to 725.340  0.200
   ``proj_sample[15:0]``  input      Metal3  16    671.580 to 723.660  0.200
   ``win_first[8:0]``     output     Metal3  9     672.420 to 716.940  0.200
   ``proj_ready``         output     Metal3  1     674.100             0.200
   ``win_view[9:0]``      output     Metal3  10    674.940 to 722.820  0.200
   ``win_count[7:0]``     output     Metal3  8     676.620 to 719.460  0.200
   ``proj_view[9:0]``     input      Metal3  10    688.380 to 713.580  0.200
   ``proj_valid``         input      Metal3  1     690.900             0.200
   ``win_valid``          output     Metal3  1     702.660             0.200
   ``win_ready``          input      Metal3  1     724.500             0.200
   =====================  =========  ======  ====  ==================  ==========
