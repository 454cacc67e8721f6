# Layout settings of laypnr

# Leave out the repair's cures for noise
# laypnr's repair buffers nets into the tiles and over them, and reset nets,
# against noise from their neighbours, which no limit of the specification or
# the sign-off asks for: at the top of release 1.1 that took 10,398 buffers
# and 1.03 mW of the own cells' 9.12 mW (run W1). Slew, capacitance and the
# tiles' input limits are still repaired. The setting is kept in the layout
# database, so the floorplan hook sets it once for every later stage.
set_signoff_parts -noise_cures 0
