# The checks of the short core reset pulses run inside +test=reset_edges, and the moved port-clear edges inside +test=reset_edges, +test=core_reset and +test=saturation
