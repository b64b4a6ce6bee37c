# ----------------------------------------------------------------------------
# views_check_record.tcl  Pass and fail lines of the view checks
# ----------------------------------------------------------------------------

set failures 0

proc record {passed message} {
    global failures
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}
