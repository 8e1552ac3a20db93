/^hold, macro inputs / {
    count = $4
    sub(" " count " ", sprintf(" %d ", count - 1))
}
{
    print
}
