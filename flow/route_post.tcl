# ANTENNAS
# The SRAM views state a gate area on each input, so nets into the macros are judged too. The margin keeps
# repaired nets clear of the limit after detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas
