# Append a command's output to a report as well as the log. tee -file leaves the logger
# without output for the rest of the session, so the text goes through a variable.
proc save_report {path command} {
    tee -variable text [list uplevel #0 $command]
    set stream [open $path a]
    puts -nonewline $stream $text
    close $stream
}
