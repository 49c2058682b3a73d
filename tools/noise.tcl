# The router's repair buffers every net into or over a hardened block against crosstalk from its
# neighbours, which no limit of the top asks for. At the top that put 7,600 buffers into the
# channels at global route.
set_signoff_parts -noise_cures 0
