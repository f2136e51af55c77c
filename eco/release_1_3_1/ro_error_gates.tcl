# Release 1.3.1: the metal patch for writes to read-only addresses
#
# The patched RTL loads u_registers.error_q with
#     read_error | (write_q & read_only)
# where read_only decodes ID, PARAMS, STATUS, each stream's LEVEL and CHUNK
# and the active tables. At STREAMS = 2 every address that it leaves out
# already answers with an error that the held address alone decides, so
# those addresses may match either way, and with An the bit n of address_q
# the decode reduces to
#     read_only = A11 | (!A10 & word)
#     word      = A3 ? (A8 & A5) : ((A4 & !A2) | (!A8 & !(A4 | A5)))
# which matches ID, PARAMS and STATUS (words 0, 1 and 4 of the global
# block, A8 = 0) and LEVEL and CHUNK (offsets 0x10 and 0x28 of a stream
# block, A8 = 1). Every gate is a spare kind. An input that the gate list
# leaves out stays on its group's high net, and "high" names that net where
# a gate needs it (an o21ai with B1 high is a nor2, a nand2 with B high an
# inverter).

# Signals of the 1.3 netlist, each by the register pin that it comes from:
# Q for a register's output or D for the net on that input today. Where a
# function follows, the signal is the output of the one cell of that
# function (inv, or nor2 with a second register's Q) that reads the pin.
set eco_sources {
    addr2        {u_registers.address_q[2] Q}
    addr3        {u_registers.address_q[3] Q}
    addr4        {u_registers.address_q[4] Q}
    addr5_n      {u_registers.address_q[5] Q inv}
    addr45_nor   {u_registers.address_q[5] Q nor2 u_registers.address_q[4]}
    addr8_n      {u_registers.address_q[8] Q inv}
    addr10       {u_registers.address_q[10] Q}
    addr11       {u_registers.address_q[11] Q}
    write        {u_registers.write_q Q}
    error_before {u_registers.error_q D}
}

# Name, kind, inputs (pin signal), output signal, and what the gate sits
# near (signals of the 1.3 netlist by their driver, earlier gates, or the
# sink); each gate comes after those that it sits near.
#
# Only group 33 lies within 100 um of the address registers, and their
# nets take little more wire: 150 um more broke the 0.75 ns slew limit at
# ss on address bits 8 and 10 (drive 1), and 230 um more on bits 2 to 5
# (drive 2). So every gate that reads one of those bits sits in that group,
# bits 5 and 8 come from the inv_2 and nor2_4 that their registers already
# drive, and the decode leaves the group on a mux2 and an inv, which drive
# 220 um within the limit. Bit 11's register drives 4 and reaches the last
# stage in group 32 itself.
set eco_gates {
    {not_addr4       nand2 {A addr4 B high}                          addr4_n         {addr4}}
    {c_not_a         nor2  {A addr4_n B addr2}                       c_not_a         {addr2 not_addr4}}
    {low_word_n      a21oi {A1 addr8_n A2 addr45_nor B1 c_not_a}     low_word_n      {addr8_n addr45_nor c_not_a}}
    {low_word        inv   {A low_word_n}                            low_word        {low_word_n}}
    {high_word       o21ai {A1 addr8_n A2 addr5_n B1 high}           high_word       {addr8_n addr5_n}}
    {word_select     mux2  {S addr3 A0 low_word A1 high_word}        word_ro         {addr3 low_word high_word}}
    {not_addr10      inv   {A addr10}                                addr10_n        {addr10}}
    {read_only       a21oi {A1 addr10_n A2 word_ro B1 addr11}        read_only_n     {error_before}}
    {read_only_drive buf   {A read_only_n}                           read_only_n_far {read_only}}
    {not_error       inv   {A error_before}                          error_before_n  {error_before}}
    {not_write       inv   {A write}                                 write_n         {write}}
    {error_next      o21ai {A1 write_n A2 read_only_n_far B1 error_before_n} error_next {sink write}}
}

# register inputs that the patch drives
set eco_sinks {
    {u_registers.error_q D error_next}
}
