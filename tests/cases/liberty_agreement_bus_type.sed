# The type of the bcast_in_op bus gives no first bit
/type ("bcast_in_op")/,/}/ {
  /bit_from : /d
}
