# PORT BUFFERS
# The flow buffers every signal port before global placement: each input port's net
# then has one load, a buffer, and each output port's net is driven by a buffer. The
# timing-driven placer may already have turned a buffer into a pair of inverters, so a
# single inverter in its place counts as the port's buffer too. Timing
# repair later may resize or remove a buffer, and in run 15 it removed the buffer of
# m_axis_tready, which then drove a gate directly. Each port buffer is therefore held
# against repair (dont-touch, kept in the database) from the end of design repair on,
# so that design repair may still size it; later repair buffers the nets behind it
# instead. A signal port without its own buffer stops the flow. Left out: the clock
# ports, whose buffers the clock tree gives. The buffer of scan_en is inserted before
# design repair (flow/resize_pre.tcl), since port buffering skips it.
set block [ord::get_db_block]
set unbuffered_ports {clk cfg_clk}
set held 0
set missing {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $port in $unbuffered_ports} continue
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set driving [expr {[$iterm getIoType] eq "OUTPUT"}]
    if {($direction eq "INPUT") == $driving} continue
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lappend buffers [$iterm getInst]
    } else {
      incr others
    }
  }
  if {[llength $buffers] != 1 || $others != 0} {
    lappend missing $port
    continue
  }
  set inst [lindex $buffers 0]
  set_dont_touch [get_cells [$inst getName]]
  incr held
}
if {[llength $missing] > 0} {
  error "port buffers: [llength $missing] signal port(s) without one buffer or inverter of their own: [lrange $missing 0 19]"
}
puts "port buffers: $held held against repair"
