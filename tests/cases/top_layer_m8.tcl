# Flow settings that route signals on M8
set max_signal_layer M8
