`verilator_config
// The shared package holds the constants of every unit, and the PHY uses one
lint_off -rule UNUSEDPARAM -file "*/ar_pkg.sv"

// The DELAYF end flag and the status handshake's ready are not needed
lint_off -rule PINCONNECTEMPTY -file "*/link_phy.sv"

// Each mode leaves one of the cable word and the lane pins unread
lint_off -rule UNUSEDSIGNAL -file "*/link_phy.sv" -match "*cable_rx_word*"
lint_off -rule UNUSEDSIGNAL -file "*/link_phy.sv" -match "*lnk_rx_data*"
lint_off -rule UNUSEDSIGNAL -file "*/link_phy.sv" -match "*delay_*"
lint_off -rule UNUSEDSIGNAL -file "*/link_phy.sv" -match "*align_word*"

// Word errors take no part in loss detection, so the MAC's flag is not read
lint_off -rule UNUSEDSIGNAL -file "*/link_phy.sv" -match "*word_error*"

// The receive reset request releases clk_rx through a synchronizer and is read
// as a level in clk_aon
lint_off -rule SYNCASYNCNET -file "*/link_phy.sv" -match "*rx_run*"
