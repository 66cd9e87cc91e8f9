# The SRAM inputs carry antenna figures only in the flow's copy of their LEF, so long nets into
# them are repaired here with a margin.
repair_antennas -iterations 5 -ratio_margin 30
