# SETTINGS OF THE TOP'S ECO
# Apart from config.mk, so that the layout that the ECO starts from does not depend on them.
# COMMAND bit 2 clears the event counters and the error logs. These are the registers whose next state it changes,
# and the two that it adds: the command pulse on aclk and the edge detector on clk.
ECO_REGISTERS = u_error_log.ce_count* u_error_log.ue_count* u_error_log.soft_count* u_error_log.hard_count* \
                u_error_log.last_* u_error_log.hard_valid u_error_log.hard_log_* \
                u_error_log.clear_previous u_regs.clear_command
ECO_SCAN_FLOP = SDFHx1_ASAP7_75t_L
# Around the error log the rows and tracks are full: the new cells are spread by a global placement of theirs alone.
# At the cells' own targets the incremental route overflowed by 1,496 tracks; spread at 0.6, by 190.
ECO_PLACE_DENSITY = 0.6
# The repair of the new cells aims past zero by these margins, in ps (the libraries' unit), for what routing adds.
ECO_SETUP_MARGIN = 30
ECO_HOLD_MARGIN = 10
