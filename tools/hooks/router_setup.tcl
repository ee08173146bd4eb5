# NOISE CURES OFF
# The router's own repair buffers nets into and over hardened blocks against crosstalk, which no limit of this
# design asks for. At the top it put 25,641 buffers on 21,883 nets at global route, left 21,714 of them after
# repair, and cost 59 ps of setup there. The database keeps the setting, so it holds for every later step.
set_signoff_parts -noise_cures 0
