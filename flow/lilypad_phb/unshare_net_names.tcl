# NET NAMES APART FROM INSTANCE NAMES
# A Verilog module keeps its nets and its instances in one name space, so a
# netlist in which a net is named as an instance can't be read back. The
# top's clock trunk named each buffer's output net as the buffer until the
# tree stage gave them an _out suffix; this step renames such nets in a
# database routed before then. Renaming changes no shape and no connection.
# On a database built by the current tree stage it finds nothing.
#
#   openroad -exit -no_init flow/lilypad_phb/unshare_net_names.tcl
#   with UNSHARE_IN and UNSHARE_OUT naming the .odb files

read_db $::env(UNSHARE_IN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set new_name ${name}_out
  if { [$block findNet $new_name] != "NULL" || [$block findInst $new_name] != "NULL" } {
    utl::error FLW 970 "net $name shares an instance's name, and $new_name is taken"
  }
  $net rename $new_name
  puts "net $name renamed $new_name"
  incr renamed
}
puts "$renamed nets renamed."
write_db $::env(UNSHARE_OUT)
