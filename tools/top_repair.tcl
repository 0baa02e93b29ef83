# Sourced by the top's global-route stage. laypnr pads nets that run over hardened blocks or into them
# against crosstalk from their neighbours, which no limit of the specification asks for. At the top, whose
# drain rows and request bus cross the banks, that took about 5,000 buffers in one repair_design, so the cure
# is turned off. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
