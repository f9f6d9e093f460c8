{
 "write_04": "({u_core.u_regs.u_spi_sync.stage2[2]} ^ {u_core.u_regs.write_seen}) & ~{u_core.u_spi.write_address[0]} & ~{u_core.u_spi.write_address[1]} & {u_core.u_spi.write_address[2]} & ~{u_core.u_spi.write_address[3]} & ~{u_core.u_spi.write_address[4]} & ~{u_core.u_spi.write_address[5]} & ~{u_core.u_spi.write_address[6]}",
 "write_06": "({u_core.u_regs.u_spi_sync.stage2[2]} ^ {u_core.u_regs.write_seen}) & ~{u_core.u_spi.write_address[0]} & {u_core.u_spi.write_address[1]} & {u_core.u_spi.write_address[2]} & ~{u_core.u_spi.write_address[3]} & ~{u_core.u_spi.write_address[4]} & ~{u_core.u_spi.write_address[5]} & ~{u_core.u_spi.write_address[6]}",
 "read_is_04": "~{u_core.u_spi.read_address[0]} & ~{u_core.u_spi.read_address[1]} & {u_core.u_spi.read_address[2]} & ~{u_core.u_spi.read_address[3]} & ~{u_core.u_spi.read_address[4]} & ~{u_core.u_spi.read_address[5]} & ~{u_core.u_spi.read_address[6]}",
 "read_is_06": "~{u_core.u_spi.read_address[0]} & {u_core.u_spi.read_address[1]} & {u_core.u_spi.read_address[2]} & ~{u_core.u_spi.read_address[3]} & ~{u_core.u_spi.read_address[4]} & ~{u_core.u_spi.read_address[5]} & ~{u_core.u_spi.read_address[6]}",
 "read_event": "({u_core.u_regs.u_spi_sync.stage2[1]} ^ {u_core.u_regs.read_seen})",
 "read_low": "~{u_core.u_spi.read_address[1]} & ~{u_core.u_spi.read_address[2]} & ~{u_core.u_spi.read_address[3]} & ~{u_core.u_spi.read_address[4]} & ~{u_core.u_spi.read_address[5]} & ~{u_core.u_spi.read_address[6]}"
}