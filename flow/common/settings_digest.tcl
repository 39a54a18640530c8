set settings [lindex $argv 0]
source $settings
foreach name [lrange $argv 1 end] {
  foreach key [lsort [array names $name]] {
    puts "$name\($key\) [set ${name}($key)]"
  }
}
