# chain 7 loses its last flop from the list
/^chain / {
    chain = $2
    count = 0
    if (chain == 7) {
        $NF = $NF - 1
        kept = $NF
    }
    print
    next
}

chain == 7 && /^[ \t]/ {
    count++
    if (count > kept) {
        next
    }
}

{
    print
}
