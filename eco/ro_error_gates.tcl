# Release 1.3.1: the metal patch for writes to read-only addresses
#
# The patched RTL loads u_registers.error_q with
#     read_error | (write_q & read_only)
# where read_only decodes ID, PARAMS, STATUS, each stream's LEVEL and CHUNK
# and the active tables. At STREAMS = 2 every address that is not decoded
# already answers with an error, so those addresses may match either way,
# and the decode reduces to
#     read_only = A11 | (!A10 & (A8 ? stream : global))
#     global    = !(A3 | A5 | (A4 & A2))   ID, PARAMS, STATUS: words 0, 1, 4
#     stream    = A3 ? A5 : (A4 & !A2)     LEVEL at 0x10, CHUNK at 0x28
# with An the bit n of address_q. Every gate is a spare kind. An input that
# the gate list leaves out stays on its group's high net, and "high" names
# that net where a gate needs it (a mux2 with A1 high is an OR of S and A0).

# Signals of the 1.3 netlist, each by the register pin that it comes from.
# The pin is Q for a register's output, or D for the net on that input
# today.
set eco_sources {
    addr2        {u_registers.address_q[2] Q}
    addr3        {u_registers.address_q[3] Q}
    addr4        {u_registers.address_q[4] Q}
    addr5        {u_registers.address_q[5] Q}
    addr8        {u_registers.address_q[8] Q}
    addr10       {u_registers.address_q[10] Q}
    addr11       {u_registers.address_q[11] Q}
    write        {u_registers.write_q Q}
    error_before {u_registers.error_q D}
}

# name, kind, inputs (pin signal), output signal; each gate after those
# that drive it
set eco_gates {
    {b_or_d       mux2  {S addr3 A0 addr5 A1 high}                        b_or_d}
    {global_word  a21oi {A1 addr4 A2 addr2 B1 b_or_d}                     global_ro}
    {not_addr4    inv   {A addr4}                                         addr4_n}
    {c_not_a      nor2  {A addr4_n B addr2}                               c_not_a}
    {stream_word  mux2  {S addr3 A0 c_not_a A1 addr5}                     stream_ro}
    {block_select mux2  {S addr8 A0 global_ro A1 stream_ro}               word_ro}
    {not_addr10   inv   {A addr10}                                        addr10_n}
    {read_only    a21oi {A1 addr10_n A2 word_ro B1 addr11}                read_only_n}
    {not_write    inv   {A write}                                         write_n}
    {not_error    inv   {A error_before}                                  error_before_n}
    {error_next   o21ai {A1 write_n A2 read_only_n B1 error_before_n}     error_next}
}

# register inputs that the patch drives
set eco_sinks {
    {u_registers.error_q D error_next}
}
