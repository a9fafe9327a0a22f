# laypnr: no buffering against crosstalk at the top. Its repairs otherwise
# cut block inputs, resets and wires over the banks for neighbours' noise,
# which no limit asks for.
set_signoff_parts -noise_cures 0
