$1 == "mean_arrival" && $2 == "lclk2" {
    $3 = sprintf("%.1f", $3 + 6.0)
}
{
    print
}
