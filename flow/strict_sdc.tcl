# Strict constraint names
# Stop the stage when a constraint names an object that does not exist, so no exception silently
# widens or disappears. OpenSTA reports these only as warnings.
if {[info commands ::sta::sta_warn_plain] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        set not_found {138 349 351 354 361 363 366 471 472 473}
        if {$id in $not_found} {
            utl::error FLW 950 "constraint matches nothing: $message"
        }
        ::sta::sta_warn_plain $id $message
    }
}
