# A planted setup miss on the second accumulate enable, which the metal-only stage must mend with
# spare buffers: tighter than the routed path, so that the stage moves the side loads of its
# busiest net behind a spare buffer.
set_max_delay 10.1 -to [get_pins {u_gain_fitter.fit_enable_1$_DFF_PP0_/D}]
