source $::env(WINKLE_ROOT)/flow/hooks/channels.tcl

# KEEP LOGIC OUT OF THE CHANNELS
fence_channels
