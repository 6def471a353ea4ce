# Signals allowed up to M8, which belongs to the chip's power grid
set signal_layers M2-M8
