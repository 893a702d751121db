# Sourced ahead of the top's clock tree; the setting stays in the database
# for the later stages. laypnr's repair buffers nets that pass over hardened
# blocks against crosstalk, which no sign-off limit asks for. At the top's
# global route that took 25,210 buffers on 21,264 nets, so it is turned off.
set_signoff_parts -noise_cures 0
